include = "signoff/olomao_lane.limits.toml"
design = "designs/olomao_lane.json"

[files]
synth = "build/olomao_lane/synth/olomao_lane.v"
def = "build/olomao_lane/final/olomao_lane.def"
gds = "build/olomao_lane/final/olomao_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/olomao_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/olomao_lane.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains are stitched by location after global placement"
