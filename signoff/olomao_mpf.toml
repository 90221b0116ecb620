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

# top budgets that the specification adds to the locked ones
[[timing.clock]]
name = ["cfg_clk_out"]
modes = ["func"]
period_ns = 1.882353
uncertainty_ns = [0.008, 0.056471]

[[timing.port]]
name = ["dst*_ready"]
modes = ["func"]
input_ns = [0.05, 0.47]

[[timing.port]]
name = ["s_axi_awready", "s_axi_wready", "s_axi_bresp*", "s_axi_bvalid", "s_axi_arready", "s_axi_rdata*", "s_axi_rresp*", "s_axi_rvalid"]
modes = ["func"]
output_ns = [0.0, 1.03]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [50, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
