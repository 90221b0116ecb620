include = "signoff/olomao_mpf.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/olomao_mpf/synth/olomao_mpf.v"
def = "build/olomao_mpf/final/olomao_mpf.def"
gds = "build/olomao_mpf/final/olomao_mpf.gds"

[[mode]]
name = "func"
sdc = ["constraints/olomao_mpf.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/olomao_mpf.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "olomao_lane"
lef = "build/olomao_lane/views/olomao_lane.lef"
gds = "build/olomao_lane/final/olomao_lane.gds"
lib = { slow = "build/olomao_lane/views/olomao_lane_slow.lib", typical = "build/olomao_lane/views/olomao_lane_typical.lib", fast = "build/olomao_lane/views/olomao_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains are stitched by location after global placement"
