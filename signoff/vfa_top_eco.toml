# Release 1.2: the top after the STATUS.IDLE ECO on release 1.1's routed top
# (specification, "Release 1.2: STATUS.IDLE as a functional ECO"). It carries
# every entry of vfa_top.toml, with the same reasons, plus the new crossing, the
# frozen start and the ECO's own targets.
include = "signoff/vfa_top_eco.limits.toml"
design = "designs/vfa_top_eco.json"

# the top after release 1.5's ECO on release 1.2's; the netlist is the RTL
# with both patches synthesised with 1.1's top settings
[files]
synth = "build/eco/synth_fabric_reset/vfa_top.v"
def = "build/top_fabric_reset/final.def"
gds = "build/top_fabric_reset/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vfa_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vfa_top.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "vfa_tile"
lef = "build/tile/vfa_tile.lef"
gds = "build/tile/final.gds"
lib = { slow = "build/tile/vfa_tile.ss.lib", typical = "build/tile/vfa_tile.tt.lib", fast = "build/tile/vfa_tile.ff.lib" }

# issue registers clocked ahead of the mean on purpose (specification, Clocking)
[[timing.offset]]
name = ["u_issue.gen_lane*"]
reason = "the 1,024 operand slice registers of the issue stage capture the iss_src inputs, whose hold budget is 0 ps at the mean arrival; their 16 clock gates hang on the buffer macros' taps so that they are clocked ahead of the mean arrival of all clk registers by 45.1 ps on average at the fast corner (27.7 to 60.3 ps) and by 80.2 ps at the slow one (51.9 to 107.6 ps), and ahead of the mean of the other clk registers by 67.7 and 120.6 ps (make top-clock-report, run R036), so that most of the inputs need no hold delay; the 530 ps input budget still leaves over 300 ps of setup slack on them"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# 40 VDD and 45 VSS bumps on a 40 um pitch with 16 um pads,
# written by flow/top/bumps.py from the M9 straps of the final DEF
[power]
sources.VDD = [
  ["M9", 23.080, 18.827], ["M9", 23.080, 24.160], ["M9", 23.080, 29.493], ["M9", 15.080, 18.827], ["M9", 15.080, 24.160], ["M9", 15.080, 29.493],
  ["M9", 23.080, 58.827], ["M9", 23.080, 64.160], ["M9", 23.080, 69.493], ["M9", 15.080, 58.827], ["M9", 15.080, 64.160], ["M9", 15.080, 69.493],
  ["M9", 23.080, 98.827], ["M9", 23.080, 104.160], ["M9", 23.080, 109.493], ["M9", 15.080, 98.827], ["M9", 15.080, 104.160], ["M9", 15.080, 109.493],
  ["M9", 23.080, 138.827], ["M9", 23.080, 144.160], ["M9", 23.080, 149.493], ["M9", 15.080, 138.827], ["M9", 15.080, 144.160], ["M9", 15.080, 149.493],
  ["M9", 23.080, 178.827], ["M9", 23.080, 184.160], ["M9", 23.080, 189.493], ["M9", 15.080, 178.827], ["M9", 15.080, 184.160], ["M9", 15.080, 189.493],
  ["M9", 23.080, 218.827], ["M9", 23.080, 224.160], ["M9", 23.080, 229.493], ["M9", 15.080, 218.827], ["M9", 15.080, 224.160], ["M9", 15.080, 229.493],
  ["M9", 23.080, 258.827], ["M9", 23.080, 264.160], ["M9", 23.080, 269.493], ["M9", 15.080, 258.827], ["M9", 15.080, 264.160], ["M9", 15.080, 269.493],
  ["M9", 23.080, 298.827], ["M9", 23.080, 304.160], ["M9", 23.080, 309.493], ["M9", 15.080, 298.827], ["M9", 15.080, 304.160], ["M9", 15.080, 309.493],
  ["M9", 63.080, 18.827], ["M9", 63.080, 24.160], ["M9", 63.080, 29.493], ["M9", 55.080, 18.827], ["M9", 55.080, 24.160], ["M9", 55.080, 29.493],
  ["M9", 63.080, 58.827], ["M9", 63.080, 64.160], ["M9", 63.080, 69.493], ["M9", 55.080, 58.827], ["M9", 55.080, 64.160], ["M9", 55.080, 69.493],
  ["M9", 63.080, 98.827], ["M9", 63.080, 104.160], ["M9", 63.080, 109.493], ["M9", 55.080, 98.827], ["M9", 55.080, 104.160], ["M9", 55.080, 109.493],
  ["M9", 63.080, 138.827], ["M9", 63.080, 144.160], ["M9", 63.080, 149.493], ["M9", 55.080, 138.827], ["M9", 55.080, 144.160], ["M9", 55.080, 149.493],
  ["M9", 63.080, 178.827], ["M9", 63.080, 184.160], ["M9", 63.080, 189.493], ["M9", 55.080, 178.827], ["M9", 55.080, 184.160], ["M9", 55.080, 189.493],
  ["M9", 63.080, 218.827], ["M9", 63.080, 224.160], ["M9", 63.080, 229.493], ["M9", 55.080, 218.827], ["M9", 55.080, 224.160], ["M9", 55.080, 229.493],
  ["M9", 63.080, 258.827], ["M9", 63.080, 264.160], ["M9", 63.080, 269.493], ["M9", 55.080, 258.827], ["M9", 55.080, 264.160], ["M9", 55.080, 269.493],
  ["M9", 63.080, 298.827], ["M9", 63.080, 304.160], ["M9", 63.080, 309.493], ["M9", 55.080, 298.827], ["M9", 55.080, 304.160], ["M9", 55.080, 309.493],
  ["M9", 103.080, 18.827], ["M9", 103.080, 24.160], ["M9", 103.080, 29.493], ["M9", 95.080, 18.827], ["M9", 95.080, 24.160], ["M9", 95.080, 29.493],
  ["M9", 103.080, 58.827], ["M9", 103.080, 64.160], ["M9", 103.080, 69.493], ["M9", 95.080, 58.827], ["M9", 95.080, 64.160], ["M9", 95.080, 69.493],
  ["M9", 103.080, 98.827], ["M9", 103.080, 104.160], ["M9", 103.080, 109.493], ["M9", 95.080, 98.827], ["M9", 95.080, 104.160], ["M9", 95.080, 109.493],
  ["M9", 103.080, 138.827], ["M9", 103.080, 144.160], ["M9", 103.080, 149.493], ["M9", 95.080, 138.827], ["M9", 95.080, 144.160], ["M9", 95.080, 149.493],
  ["M9", 103.080, 178.827], ["M9", 103.080, 184.160], ["M9", 103.080, 189.493], ["M9", 95.080, 178.827], ["M9", 95.080, 184.160], ["M9", 95.080, 189.493],
  ["M9", 103.080, 218.827], ["M9", 103.080, 224.160], ["M9", 103.080, 229.493], ["M9", 95.080, 218.827], ["M9", 95.080, 224.160], ["M9", 95.080, 229.493],
  ["M9", 103.080, 258.827], ["M9", 103.080, 264.160], ["M9", 103.080, 269.493], ["M9", 95.080, 258.827], ["M9", 95.080, 264.160], ["M9", 95.080, 269.493],
  ["M9", 103.080, 298.827], ["M9", 103.080, 304.160], ["M9", 103.080, 309.493], ["M9", 95.080, 298.827], ["M9", 95.080, 304.160], ["M9", 95.080, 309.493],
  ["M9", 143.080, 18.827], ["M9", 143.080, 24.160], ["M9", 143.080, 29.493], ["M9", 135.080, 18.827], ["M9", 135.080, 24.160], ["M9", 135.080, 29.493],
  ["M9", 143.080, 58.827], ["M9", 143.080, 64.160], ["M9", 143.080, 69.493], ["M9", 135.080, 58.827], ["M9", 135.080, 64.160], ["M9", 135.080, 69.493],
  ["M9", 143.080, 98.827], ["M9", 143.080, 104.160], ["M9", 143.080, 109.493], ["M9", 135.080, 98.827], ["M9", 135.080, 104.160], ["M9", 135.080, 109.493],
  ["M9", 143.080, 138.827], ["M9", 143.080, 144.160], ["M9", 143.080, 149.493], ["M9", 135.080, 138.827], ["M9", 135.080, 144.160], ["M9", 135.080, 149.493],
  ["M9", 143.080, 178.827], ["M9", 143.080, 184.160], ["M9", 143.080, 189.493], ["M9", 135.080, 178.827], ["M9", 135.080, 184.160], ["M9", 135.080, 189.493],
  ["M9", 143.080, 218.827], ["M9", 143.080, 224.160], ["M9", 143.080, 229.493], ["M9", 135.080, 218.827], ["M9", 135.080, 224.160], ["M9", 135.080, 229.493],
  ["M9", 143.080, 258.827], ["M9", 143.080, 264.160], ["M9", 143.080, 269.493], ["M9", 135.080, 258.827], ["M9", 135.080, 264.160], ["M9", 135.080, 269.493],
  ["M9", 143.080, 298.827], ["M9", 143.080, 304.160], ["M9", 143.080, 309.493], ["M9", 135.080, 298.827], ["M9", 135.080, 304.160], ["M9", 135.080, 309.493],
  ["M9", 183.080, 18.827], ["M9", 183.080, 24.160], ["M9", 183.080, 29.493], ["M9", 175.080, 18.827], ["M9", 175.080, 24.160], ["M9", 175.080, 29.493],
  ["M9", 183.080, 58.827], ["M9", 183.080, 64.160], ["M9", 183.080, 69.493], ["M9", 175.080, 58.827], ["M9", 175.080, 64.160], ["M9", 175.080, 69.493],
  ["M9", 183.080, 98.827], ["M9", 183.080, 104.160], ["M9", 183.080, 109.493], ["M9", 175.080, 98.827], ["M9", 175.080, 104.160], ["M9", 175.080, 109.493],
  ["M9", 183.080, 138.827], ["M9", 183.080, 144.160], ["M9", 183.080, 149.493], ["M9", 175.080, 138.827], ["M9", 175.080, 144.160], ["M9", 175.080, 149.493],
  ["M9", 183.080, 178.827], ["M9", 183.080, 184.160], ["M9", 183.080, 189.493], ["M9", 175.080, 178.827], ["M9", 175.080, 184.160], ["M9", 175.080, 189.493],
  ["M9", 183.080, 218.827], ["M9", 183.080, 224.160], ["M9", 183.080, 229.493], ["M9", 175.080, 218.827], ["M9", 175.080, 224.160], ["M9", 175.080, 229.493],
  ["M9", 183.080, 258.827], ["M9", 183.080, 264.160], ["M9", 183.080, 269.493], ["M9", 175.080, 258.827], ["M9", 175.080, 264.160], ["M9", 175.080, 269.493],
  ["M9", 183.080, 298.827], ["M9", 183.080, 304.160], ["M9", 183.080, 309.493], ["M9", 175.080, 298.827], ["M9", 175.080, 304.160], ["M9", 175.080, 309.493],
]
sources.VSS = [
  ["M9", 43.080, 38.827], ["M9", 43.080, 44.160], ["M9", 43.080, 49.493], ["M9", 35.080, 38.827], ["M9", 35.080, 44.160], ["M9", 35.080, 49.493],
  ["M9", 43.080, 78.827], ["M9", 43.080, 84.160], ["M9", 43.080, 89.493], ["M9", 35.080, 78.827], ["M9", 35.080, 84.160], ["M9", 35.080, 89.493],
  ["M9", 43.080, 118.827], ["M9", 43.080, 124.160], ["M9", 43.080, 129.493], ["M9", 35.080, 118.827], ["M9", 35.080, 124.160], ["M9", 35.080, 129.493],
  ["M9", 43.080, 158.827], ["M9", 43.080, 164.160], ["M9", 43.080, 169.493], ["M9", 35.080, 158.827], ["M9", 35.080, 164.160], ["M9", 35.080, 169.493],
  ["M9", 43.080, 198.827], ["M9", 43.080, 204.160], ["M9", 43.080, 209.493], ["M9", 35.080, 198.827], ["M9", 35.080, 204.160], ["M9", 35.080, 209.493],
  ["M9", 43.080, 238.827], ["M9", 43.080, 244.160], ["M9", 43.080, 249.493], ["M9", 35.080, 238.827], ["M9", 35.080, 244.160], ["M9", 35.080, 249.493],
  ["M9", 43.080, 278.827], ["M9", 43.080, 284.160], ["M9", 43.080, 289.493], ["M9", 35.080, 278.827], ["M9", 35.080, 284.160], ["M9", 35.080, 289.493],
  ["M9", 83.080, 38.827], ["M9", 83.080, 44.160], ["M9", 83.080, 49.493], ["M9", 75.080, 38.827], ["M9", 75.080, 44.160], ["M9", 75.080, 49.493],
  ["M9", 83.080, 78.827], ["M9", 83.080, 84.160], ["M9", 83.080, 89.493], ["M9", 75.080, 78.827], ["M9", 75.080, 84.160], ["M9", 75.080, 89.493],
  ["M9", 83.080, 118.827], ["M9", 83.080, 124.160], ["M9", 83.080, 129.493], ["M9", 75.080, 118.827], ["M9", 75.080, 124.160], ["M9", 75.080, 129.493],
  ["M9", 83.080, 158.827], ["M9", 83.080, 164.160], ["M9", 83.080, 169.493], ["M9", 75.080, 158.827], ["M9", 75.080, 164.160], ["M9", 75.080, 169.493],
  ["M9", 83.080, 198.827], ["M9", 83.080, 204.160], ["M9", 83.080, 209.493], ["M9", 75.080, 198.827], ["M9", 75.080, 204.160], ["M9", 75.080, 209.493],
  ["M9", 83.080, 238.827], ["M9", 83.080, 244.160], ["M9", 83.080, 249.493], ["M9", 75.080, 238.827], ["M9", 75.080, 244.160], ["M9", 75.080, 249.493],
  ["M9", 83.080, 278.827], ["M9", 83.080, 284.160], ["M9", 83.080, 289.493], ["M9", 75.080, 278.827], ["M9", 75.080, 284.160], ["M9", 75.080, 289.493],
  ["M9", 123.080, 38.827], ["M9", 123.080, 44.160], ["M9", 123.080, 49.493], ["M9", 115.080, 38.827], ["M9", 115.080, 44.160], ["M9", 115.080, 49.493],
  ["M9", 123.080, 78.827], ["M9", 123.080, 84.160], ["M9", 123.080, 89.493], ["M9", 115.080, 78.827], ["M9", 115.080, 84.160], ["M9", 115.080, 89.493],
  ["M9", 123.080, 118.827], ["M9", 123.080, 124.160], ["M9", 123.080, 129.493], ["M9", 115.080, 118.827], ["M9", 115.080, 124.160], ["M9", 115.080, 129.493],
  ["M9", 123.080, 158.827], ["M9", 123.080, 164.160], ["M9", 123.080, 169.493], ["M9", 115.080, 158.827], ["M9", 115.080, 164.160], ["M9", 115.080, 169.493],
  ["M9", 123.080, 198.827], ["M9", 123.080, 204.160], ["M9", 123.080, 209.493], ["M9", 115.080, 198.827], ["M9", 115.080, 204.160], ["M9", 115.080, 209.493],
  ["M9", 123.080, 238.827], ["M9", 123.080, 244.160], ["M9", 123.080, 249.493], ["M9", 115.080, 238.827], ["M9", 115.080, 244.160], ["M9", 115.080, 249.493],
  ["M9", 123.080, 278.827], ["M9", 123.080, 284.160], ["M9", 123.080, 289.493], ["M9", 115.080, 278.827], ["M9", 115.080, 284.160], ["M9", 115.080, 289.493],
  ["M9", 163.080, 38.827], ["M9", 163.080, 44.160], ["M9", 163.080, 49.493], ["M9", 155.080, 38.827], ["M9", 155.080, 44.160], ["M9", 155.080, 49.493],
  ["M9", 163.080, 78.827], ["M9", 163.080, 84.160], ["M9", 163.080, 89.493], ["M9", 155.080, 78.827], ["M9", 155.080, 84.160], ["M9", 155.080, 89.493],
  ["M9", 163.080, 118.827], ["M9", 163.080, 124.160], ["M9", 163.080, 129.493], ["M9", 155.080, 118.827], ["M9", 155.080, 124.160], ["M9", 155.080, 129.493],
  ["M9", 163.080, 158.827], ["M9", 163.080, 164.160], ["M9", 163.080, 169.493], ["M9", 155.080, 158.827], ["M9", 155.080, 164.160], ["M9", 155.080, 169.493],
  ["M9", 163.080, 198.827], ["M9", 163.080, 204.160], ["M9", 163.080, 209.493], ["M9", 155.080, 198.827], ["M9", 155.080, 204.160], ["M9", 155.080, 209.493],
  ["M9", 163.080, 238.827], ["M9", 163.080, 244.160], ["M9", 163.080, 249.493], ["M9", 155.080, 238.827], ["M9", 155.080, 244.160], ["M9", 155.080, 249.493],
  ["M9", 163.080, 278.827], ["M9", 163.080, 284.160], ["M9", 163.080, 289.493], ["M9", 155.080, 278.827], ["M9", 155.080, 284.160], ["M9", 155.080, 289.493],
  ["M9", 11.080, 38.827], ["M9", 11.080, 44.160], ["M9", 11.080, 49.493], ["M9", 3.080, 38.827], ["M9", 3.080, 44.160], ["M9", 3.080, 49.493],
  ["M9", 11.080, 78.827], ["M9", 11.080, 84.160], ["M9", 11.080, 89.493], ["M9", 3.080, 78.827], ["M9", 3.080, 84.160], ["M9", 3.080, 89.493],
  ["M9", 11.080, 118.827], ["M9", 11.080, 124.160], ["M9", 11.080, 129.493], ["M9", 3.080, 118.827], ["M9", 3.080, 124.160], ["M9", 3.080, 129.493],
  ["M9", 11.080, 158.827], ["M9", 11.080, 164.160], ["M9", 11.080, 169.493], ["M9", 3.080, 158.827], ["M9", 3.080, 164.160], ["M9", 3.080, 169.493],
  ["M9", 11.080, 198.827], ["M9", 11.080, 204.160], ["M9", 11.080, 209.493], ["M9", 3.080, 198.827], ["M9", 3.080, 204.160], ["M9", 3.080, 209.493],
  ["M9", 11.080, 238.827], ["M9", 11.080, 244.160], ["M9", 11.080, 249.493], ["M9", 3.080, 238.827], ["M9", 3.080, 244.160], ["M9", 3.080, 249.493],
  ["M9", 11.080, 278.827], ["M9", 11.080, 284.160], ["M9", 11.080, 289.493], ["M9", 3.080, 278.827], ["M9", 3.080, 284.160], ["M9", 3.080, 289.493],
  ["M9", 11.080, 2.667], ["M9", 11.080, 8.000], ["M9", 11.080, 13.333], ["M9", 3.080, 2.667], ["M9", 3.080, 8.000], ["M9", 3.080, 13.333],
  ["M9", 43.080, 2.667], ["M9", 43.080, 8.000], ["M9", 43.080, 13.333], ["M9", 35.080, 2.667], ["M9", 35.080, 8.000], ["M9", 35.080, 13.333],
  ["M9", 83.080, 2.667], ["M9", 83.080, 8.000], ["M9", 83.080, 13.333], ["M9", 75.080, 2.667], ["M9", 75.080, 8.000], ["M9", 75.080, 13.333],
  ["M9", 123.080, 2.667], ["M9", 123.080, 8.000], ["M9", 123.080, 13.333], ["M9", 115.080, 2.667], ["M9", 115.080, 8.000], ["M9", 115.080, 13.333],
  ["M9", 163.080, 2.667], ["M9", 163.080, 8.000], ["M9", 163.080, 13.333], ["M9", 155.080, 2.667], ["M9", 155.080, 8.000], ["M9", 155.080, 13.333],
  ["M9", 11.080, 314.987], ["M9", 11.080, 320.320], ["M9", 11.080, 325.653], ["M9", 3.080, 314.987], ["M9", 3.080, 320.320], ["M9", 3.080, 325.653],
  ["M9", 43.080, 314.987], ["M9", 43.080, 320.320], ["M9", 43.080, 325.653], ["M9", 35.080, 314.987], ["M9", 35.080, 320.320], ["M9", 35.080, 325.653],
  ["M9", 83.080, 314.987], ["M9", 83.080, 320.320], ["M9", 83.080, 325.653], ["M9", 75.080, 314.987], ["M9", 75.080, 320.320], ["M9", 75.080, 325.653],
  ["M9", 123.080, 314.987], ["M9", 123.080, 320.320], ["M9", 123.080, 325.653], ["M9", 115.080, 314.987], ["M9", 115.080, 320.320], ["M9", 115.080, 325.653],
  ["M9", 163.080, 314.987], ["M9", 163.080, 320.320], ["M9", 163.080, 325.653], ["M9", 155.080, 314.987], ["M9", 155.080, 320.320], ["M9", 155.080, 325.653],
]

# registers are at most six bits wide, so the upper read data is tied low
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[6]", "ahb_hrdata[7]", "ahb_hrdata[8]", "ahb_hrdata[9]", "ahb_hrdata[10]", "ahb_hrdata[11]", "ahb_hrdata[12]", "ahb_hrdata[13]", "ahb_hrdata[14]", "ahb_hrdata[15]", "ahb_hrdata[16]", "ahb_hrdata[17]", "ahb_hrdata[18]", "ahb_hrdata[19]", "ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[22]", "ahb_hrdata[23]", "ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[30]", "ahb_hrdata[31]"]
reason = "CTRL, FLAGS and STATUS hold at most six bits; the other read data bits are zero by the interface specification"

# word registers: byte lanes, size, the transfer's sequential bit and the upper write data carry no meaning here
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "every access is a word access (interface specification, AHB-Lite slave), NONSEQ and SEQ are served alike, and no register has write data above bit 5"

# crossings between hclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.ctrl_req", "u_ahb.flags_req", "u_ctrl_copy.ctrl_ack", "u_flags_resp.flags_ack"]
reason = "request and acknowledge toggles of the CTRL handshake and the FLAGS channel, each through a two-flop vfa_sync"

[[crossing]]
scheme = "reset"
from = ["ahb_hresetn"]
to = ["u_ctrl_copy.u_reset_sync_0.meta"]
gated_by = ["u_ctrl_copy.u_reset_sync_0.hold_meta"]
reason = "the fabric reset reaches the clk-side CTRL copy and the FLAGS responder only through its reset synchronizer; from release 1.5 the held reset's own first stage clears the second stage"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.fabric_reset_hold"]
to = ["u_ctrl_copy.u_reset_sync_0.hold_meta"]
reason = "the fabric reset held on hclk until the clk side is seen in reset (release 1.5); its own first stage clears the second stage of the pin's synchronizer, so both resolve in that flop"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl_copy.u_reset_sync_0.q"]
to = ["u_ahb.u_sync_fabric.meta"]
reason = "the clk side's first reset stage, read on hclk through its own two-flop vfa_sync to end the held fabric reset (release 1.5)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_ahb.u_sync.meta"]
reason = "the core reset is read on hclk only as STATUS.CORE_RESET, through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_seq.idle"]
to = ["u_ahb.u_sync_idle.meta"]
reason = "STATUS.IDLE, a clk register with no clock gate above it, read on hclk through its own two-flop vfa_sync (release 1.2)"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.ctrl_data"]
to = ["u_ctrl_copy.ctrl_dn", "u_ctrl_copy.ctrl_fz", "u_ctrl_copy.ctrl_rm", "u_ctrl_copy.ctrl_sat"]
reason = "CTRL value held on hclk from the request until the acknowledge; the clk side loads it when the synchronized request toggles"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.flags_mask", "u_ahb.flags_write"]
to = ["u_flags_resp.flags", "u_flags_resp.flags_answer"]
reason = "FLAGS access held on hclk from the request until the acknowledge; the responder acts on it when the synchronized request toggles"

[[crossing]]
scheme = "qualified"
from = ["u_flags_resp.flags_in_reset", "u_flags_resp.flags_answer"]
to = ["u_ahb.flags_state", "u_ahb.flags_read"]
reason = "the responder's answer is held on clk from the acknowledge on; the slave reads it when the synchronized acknowledge toggles"

# the ECO keeps release 1.1's routed top, as make rebuilds it from the
# unchanged layout scripts: no start cell moves, and the ports, pins, outline
# and clock tree stay but for the new sinks
[frozen]
start = "build/top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_08568_", "u_ahb.u_sync_idle.meta$_DFF_P_", "u_ahb.u_sync_idle.q$_DFF_P_", "u_seq.idle$_SDFF_PP1_",
  "u_ahb.u_sync_fabric.meta$_DFF_P_", "u_ahb.u_sync_fabric.q$_DFF_P_", "u_ahb.fabric_reset_hold$_SDFFE_PP1P_",
  "u_ctrl_copy.u_reset_sync_0.hold_meta$_DFF_P_",
  "_10743_", "_10744_", "_10745_", "_10746_", "_10747_", "_10748_", "_10749_", "_10750_", "_10751_",
  "_10752_", "_11015_", "_11016_", "_11017_", "_11019_", "_11020_", "_11021_", "_11022_", "_11023_",
  "_11024_", "_11025_", "_11336_", "_11338_", "_11339_", "_11340_", "_11341_", "_11415_", "_11417_",
  "_11418_", "_11419_", "_11470_", "hold12973", "hold12984", "hold13115", "hold13273", "load_slew10423",
  "load_slew10424"]
reason = "_08568_ was the gate that drove ahb_hrdata[2] through its port buffer; the ECO's copy of that output's cone, which adds STATUS.IDLE, drives the buffer now, and the old gate, left without a load, is removed. The IDLE register and the two flops of its synchronizer are the new clock sinks, each on an existing leaf with no clock gate above it: the register on a leaf of the clk register tree, the synchronizer on a leaf of the existing hclk synchronizer. Release 1.5 adds the held fabric reset and the two flops of its synchronizer as sinks on that same hclk leaf, and the held reset's first stage on clk as a sink on the nearest leaf of the clk register tree; the second stage of the pin's synchronizer keeps its place, and the D pins of the hclk side's handshake registers (CTRL and FLAGS requests, held data, state) and of the second synchronizer's second stage move to the new cones; the 36 cells of their old cones, left without a load, are removed"

# the ECO's own targets (specification, "Release 1.2: STATUS.IDLE as a functional ECO")
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]                            # new cells, hold and scan cells included
figure = "cells_added"
max = 150

[[goal]]                            # release 1.1's setup target at SS
figure = "setup_slack_func_SS_ns"
min = 0.030

[[goal]]                            # release 1.1's hold target at FF
figure = "hold_slack_func_FF_ns"
min = 0.008

[[goal]]                            # and at SS
figure = "hold_slack_func_SS_ns"
min = 0.008

[[goal]]                            # release 1.1's 0.05001 ns and little more
figure = "port_skew_ns"
max = 0.0505

[[goal]]                            # release 1.1's 152.54 mW and little more
figure = "power_mw"
max = 153.0
