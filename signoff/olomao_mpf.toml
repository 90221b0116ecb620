include = "signoff/olomao_mpf.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/olomao_mpf/synth/olomao_mpf.v"
def = "build/olomao_mpf/final/olomao_mpf.def"
gds = "build/olomao_mpf/final/olomao_mpf.gds"

# The chip's bumps stand over the die in an array of 43.2 um, VDD and VSS alternating. Each bump's pad
# of 16 um lands on one M9 strap of its rail and feeds it at three points along the pad.
[power]
sources.VDD = [
  ["M9", 12.76, 14.00], ["M9", 12.76, 20.00], ["M9", 12.76, 26.00],
  ["M9", 99.16, 14.00], ["M9", 99.16, 20.00], ["M9", 99.16, 26.00],
  ["M9", 185.56, 14.00], ["M9", 185.56, 20.00], ["M9", 185.56, 26.00],
  ["M9", 55.96, 57.20], ["M9", 55.96, 63.20], ["M9", 55.96, 69.20],
  ["M9", 142.36, 57.20], ["M9", 142.36, 63.20], ["M9", 142.36, 69.20],
  ["M9", 12.76, 100.40], ["M9", 12.76, 106.40], ["M9", 12.76, 112.40],
  ["M9", 99.16, 100.40], ["M9", 99.16, 106.40], ["M9", 99.16, 112.40],
  ["M9", 185.56, 100.40], ["M9", 185.56, 106.40], ["M9", 185.56, 112.40],
  ["M9", 55.96, 143.60], ["M9", 55.96, 149.60], ["M9", 55.96, 155.60],
  ["M9", 142.36, 143.60], ["M9", 142.36, 149.60], ["M9", 142.36, 155.60],
  ["M9", 12.76, 186.80], ["M9", 12.76, 192.80], ["M9", 12.76, 198.80],
  ["M9", 99.16, 186.80], ["M9", 99.16, 192.80], ["M9", 99.16, 198.80],
  ["M9", 185.56, 186.80], ["M9", 185.56, 192.80], ["M9", 185.56, 198.80],
]
sources.VSS = [
  ["M9", 53.36, 14.00], ["M9", 53.36, 20.00], ["M9", 53.36, 26.00],
  ["M9", 139.76, 14.00], ["M9", 139.76, 20.00], ["M9", 139.76, 26.00],
  ["M9", 10.16, 57.20], ["M9", 10.16, 63.20], ["M9", 10.16, 69.20],
  ["M9", 96.56, 57.20], ["M9", 96.56, 63.20], ["M9", 96.56, 69.20],
  ["M9", 182.96, 57.20], ["M9", 182.96, 63.20], ["M9", 182.96, 69.20],
  ["M9", 53.36, 100.40], ["M9", 53.36, 106.40], ["M9", 53.36, 112.40],
  ["M9", 139.76, 100.40], ["M9", 139.76, 106.40], ["M9", 139.76, 112.40],
  ["M9", 10.16, 143.60], ["M9", 10.16, 149.60], ["M9", 10.16, 155.60],
  ["M9", 96.56, 143.60], ["M9", 96.56, 149.60], ["M9", 96.56, 155.60],
  ["M9", 182.96, 143.60], ["M9", 182.96, 149.60], ["M9", 182.96, 155.60],
  ["M9", 53.36, 186.80], ["M9", 53.36, 192.80], ["M9", 53.36, 198.80],
  ["M9", 139.76, 186.80], ["M9", 139.76, 192.80], ["M9", 139.76, 198.80],
]

[[mode]]
name = "func"
sdc = ["constraints/olomao_mpf.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/olomao_mpf.shift.sdc"]

# The layout takes a run-time copy of the kit's abstract, whose M4 supply rails start at the edge of its
# M4 obstruction instead of 24 nm from the signal pins that share their tracks (make gds-top writes it).
[[macro]]
name = "fakeregfile_128x64"
lef = "build/olomao_mpf/kit/fakeregfile_128x64.lef"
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

# ports that the specification fixes
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_bresp[1]", "s_axi_rresp[0]", "s_axi_rresp[1]"]
reason = "every AXI4-Lite write and read completes with the response OKAY"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wstrb[0]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "registers are whole 32-bit words at word addresses, and WSTRB is ignored since every write replaces the whole word"

# clock domain crossings
[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
to = ["u_clock_reset.toggle"]
modes = ["func"]
reason = "the cfg_clk divider's toggle is cleared asynchronously only while both resets are asserted; a release near a core_clk edge can only move the phase of cfg_clk by one core cycle, while the cfg registers are still held by the synchronized cfg reset"

[[crossing]]
scheme = "other"
from = ["rx*_rst_n", "core_rst_n", "cfg_rst_n"]
to = ["u_lane*.rx_rst_n", "u_lane*.core_rst_n", "u_lane*.cfg_rst_n"]
modes = ["func"]
reason = "each lane synchronizes its reset pins in their own domains, which the lane's own sign-off checks"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each synchronized in its own domain"
