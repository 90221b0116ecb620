include = "signoff/olomao_lane.limits.toml"
design = "designs/olomao_lane.json"

related_clocks = [["core_clk", "cfg_clk"], ["scan_clk", "scan_clk_core", "scan_clk_cfg"]]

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

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# lane budgets: 40% of each core or cfg period inside the lane, 60% for the top; rx_data as the top's own budget
[[timing.port]]
name = ["rx_data*"]
modes = ["func"]
input_ns = [0.05, 1.12]

[[timing.port]]
name = ["copy_ready"]
modes = ["func"]
input_ns = [0.05, 0.565]

[[timing.port]]
name = ["cfg_valid", "cfg_write", "cfg_addr*", "cfg_wdata*"]
modes = ["func"]
input_ns = [0.05, 1.13]

[[timing.port]]
name = ["copy_valid", "copy_end", "copy_ok", "copy_bx*", "copy_dest*", "copy_rank*", "copy_data*"]
modes = ["func"]
output_ns = [0.0, 0.565]

[[timing.port]]
name = ["cfg_rdata*"]
modes = ["func"]
output_ns = [0.0, 1.13]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_pct = [0, 60]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [50, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
