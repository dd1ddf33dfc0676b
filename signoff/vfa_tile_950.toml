# Release 1.3: the lane tile of the 950 MHz grade, release 1.2's routed tile
# with threshold flavours swapped and cells sized for clk at 1052 ps
include = "signoff/vfa_tile_950.limits.toml"
design = "designs/vfa_tile_950.json"

[files]
synth = "build/synth/vfa_tile/vfa_tile.v"
def = "build/tile_950/final.def"
gds = "build/tile_950/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vfa_tile_950.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vfa_tile_950.shift.sdc"]

# the operand buffer's macro, simulated by the tile's bench through the top
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# port budgets of the tile, as derived in its functional constraints
[[timing.port]]
name = ["op_a*", "op_b*"]
modes = ["func"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = ["op_pred*"]
modes = ["func"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = ["op_*"]
modes = ["func"]
input_ns = [0.0, 0.200]

[[timing.port]]
name = ["fold_in_*"]
modes = ["func"]
input_ns = [0.0, 0.717]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.780]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.830]

[[timing.port]]
name = ["fold_out_*"]
modes = ["func"]
output_ns = [0.0, 0.390]

[[timing.port]]
name = ["res_data*"]
modes = ["func"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["res_flags*"]
modes = ["func"]
output_ns = [0.0, 0.715]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.630]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# the grade's own targets (specification, "Release 1.3: a 950 MHz speed grade")
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.005

[[goal]]                            # the requirements' 58%, as 58.30% in the 850 MHz grade
figure = "utilisation_pct"
max = 58.5

[[goal]]                            # release 1.2's 4.780 mW and 15%
figure = "power_mw"
max = 5.497
