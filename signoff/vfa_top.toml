include = "signoff/vfa_top.limits.toml"
design = "design.json"

[files]
synth = "build/synth/vfa_top/vfa_top.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
