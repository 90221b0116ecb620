include = "signoff/olomao_mpf.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/olomao_mpf/synth/olomao_mpf.v"
def = "build/olomao_mpf/final/olomao_mpf.def"
gds = "build/olomao_mpf/final/olomao_mpf.gds"

# The chip's bumps stand over the die in an array of 43.2 um, centred on it, with VDD and VSS in a
# checkerboard. Each bump's pad of 16 um lands on the M9 straps of its rail beneath it and feeds each at
# its centre and 6 um to either side. 'make bump-sources' writes the lists below from the floorplan.
[power]
sources.VDD = [
  ["M9", 19.160, 23.430],
  ["M9", 19.160, 29.430],
  ["M9", 19.160, 35.430],
  ["M9", 13.160, 23.430],
  ["M9", 13.160, 29.430],
  ["M9", 13.160, 35.430],
  ["M9", 7.160, 23.430],
  ["M9", 7.160, 29.430],
  ["M9", 7.160, 35.430],
  ["M9", 109.160, 23.430],
  ["M9", 109.160, 29.430],
  ["M9", 109.160, 35.430],
  ["M9", 103.160, 23.430],
  ["M9", 103.160, 29.430],
  ["M9", 103.160, 35.430],
  ["M9", 97.160, 23.430],
  ["M9", 97.160, 29.430],
  ["M9", 97.160, 35.430],
  ["M9", 193.160, 23.430],
  ["M9", 193.160, 29.430],
  ["M9", 193.160, 35.430],
  ["M9", 187.160, 23.430],
  ["M9", 187.160, 29.430],
  ["M9", 187.160, 35.430],
  ["M9", 181.160, 23.430],
  ["M9", 181.160, 29.430],
  ["M9", 181.160, 35.430],
  ["M9", 61.160, 66.630],
  ["M9", 61.160, 72.630],
  ["M9", 61.160, 78.630],
  ["M9", 55.160, 66.630],
  ["M9", 55.160, 72.630],
  ["M9", 55.160, 78.630],
  ["M9", 151.160, 66.630],
  ["M9", 151.160, 72.630],
  ["M9", 151.160, 78.630],
  ["M9", 145.160, 66.630],
  ["M9", 145.160, 72.630],
  ["M9", 145.160, 78.630],
  ["M9", 139.160, 66.630],
  ["M9", 139.160, 72.630],
  ["M9", 139.160, 78.630],
  ["M9", 19.160, 109.830],
  ["M9", 19.160, 115.830],
  ["M9", 19.160, 121.830],
  ["M9", 13.160, 109.830],
  ["M9", 13.160, 115.830],
  ["M9", 13.160, 121.830],
  ["M9", 7.160, 109.830],
  ["M9", 7.160, 115.830],
  ["M9", 7.160, 121.830],
  ["M9", 109.160, 109.830],
  ["M9", 109.160, 115.830],
  ["M9", 109.160, 121.830],
  ["M9", 103.160, 109.830],
  ["M9", 103.160, 115.830],
  ["M9", 103.160, 121.830],
  ["M9", 97.160, 109.830],
  ["M9", 97.160, 115.830],
  ["M9", 97.160, 121.830],
  ["M9", 193.160, 109.830],
  ["M9", 193.160, 115.830],
  ["M9", 193.160, 121.830],
  ["M9", 187.160, 109.830],
  ["M9", 187.160, 115.830],
  ["M9", 187.160, 121.830],
  ["M9", 181.160, 109.830],
  ["M9", 181.160, 115.830],
  ["M9", 181.160, 121.830],
  ["M9", 61.160, 153.030],
  ["M9", 61.160, 159.030],
  ["M9", 61.160, 165.030],
  ["M9", 55.160, 153.030],
  ["M9", 55.160, 159.030],
  ["M9", 55.160, 165.030],
  ["M9", 151.160, 153.030],
  ["M9", 151.160, 159.030],
  ["M9", 151.160, 165.030],
  ["M9", 145.160, 153.030],
  ["M9", 145.160, 159.030],
  ["M9", 145.160, 165.030],
  ["M9", 139.160, 153.030],
  ["M9", 139.160, 159.030],
  ["M9", 139.160, 165.030],
  ["M9", 19.160, 196.230],
  ["M9", 19.160, 202.230],
  ["M9", 19.160, 208.230],
  ["M9", 13.160, 196.230],
  ["M9", 13.160, 202.230],
  ["M9", 13.160, 208.230],
  ["M9", 7.160, 196.230],
  ["M9", 7.160, 202.230],
  ["M9", 7.160, 208.230],
  ["M9", 109.160, 196.230],
  ["M9", 109.160, 202.230],
  ["M9", 109.160, 208.230],
  ["M9", 103.160, 196.230],
  ["M9", 103.160, 202.230],
  ["M9", 103.160, 208.230],
  ["M9", 97.160, 196.230],
  ["M9", 97.160, 202.230],
  ["M9", 97.160, 208.230],
  ["M9", 193.160, 196.230],
  ["M9", 193.160, 202.230],
  ["M9", 193.160, 208.230],
  ["M9", 187.160, 196.230],
  ["M9", 187.160, 202.230],
  ["M9", 187.160, 208.230],
  ["M9", 181.160, 196.230],
  ["M9", 181.160, 202.230],
  ["M9", 181.160, 208.230],
  ["M9", 61.160, 239.430],
  ["M9", 61.160, 245.430],
  ["M9", 61.160, 251.430],
  ["M9", 55.160, 239.430],
  ["M9", 55.160, 245.430],
  ["M9", 55.160, 251.430],
  ["M9", 151.160, 239.430],
  ["M9", 151.160, 245.430],
  ["M9", 151.160, 251.430],
  ["M9", 145.160, 239.430],
  ["M9", 145.160, 245.430],
  ["M9", 145.160, 251.430],
  ["M9", 139.160, 239.430],
  ["M9", 139.160, 245.430],
  ["M9", 139.160, 251.430],
]
sources.VSS = [
  ["M9", 64.160, 23.430],
  ["M9", 64.160, 29.430],
  ["M9", 64.160, 35.430],
  ["M9", 58.160, 23.430],
  ["M9", 58.160, 29.430],
  ["M9", 58.160, 35.430],
  ["M9", 52.160, 23.430],
  ["M9", 52.160, 29.430],
  ["M9", 52.160, 35.430],
  ["M9", 148.160, 23.430],
  ["M9", 148.160, 29.430],
  ["M9", 148.160, 35.430],
  ["M9", 142.160, 23.430],
  ["M9", 142.160, 29.430],
  ["M9", 142.160, 35.430],
  ["M9", 22.160, 66.630],
  ["M9", 22.160, 72.630],
  ["M9", 22.160, 78.630],
  ["M9", 16.160, 66.630],
  ["M9", 16.160, 72.630],
  ["M9", 16.160, 78.630],
  ["M9", 10.160, 66.630],
  ["M9", 10.160, 72.630],
  ["M9", 10.160, 78.630],
  ["M9", 106.160, 66.630],
  ["M9", 106.160, 72.630],
  ["M9", 106.160, 78.630],
  ["M9", 100.160, 66.630],
  ["M9", 100.160, 72.630],
  ["M9", 100.160, 78.630],
  ["M9", 94.160, 66.630],
  ["M9", 94.160, 72.630],
  ["M9", 94.160, 78.630],
  ["M9", 190.160, 66.630],
  ["M9", 190.160, 72.630],
  ["M9", 190.160, 78.630],
  ["M9", 184.160, 66.630],
  ["M9", 184.160, 72.630],
  ["M9", 184.160, 78.630],
  ["M9", 64.160, 109.830],
  ["M9", 64.160, 115.830],
  ["M9", 64.160, 121.830],
  ["M9", 58.160, 109.830],
  ["M9", 58.160, 115.830],
  ["M9", 58.160, 121.830],
  ["M9", 52.160, 109.830],
  ["M9", 52.160, 115.830],
  ["M9", 52.160, 121.830],
  ["M9", 148.160, 109.830],
  ["M9", 148.160, 115.830],
  ["M9", 148.160, 121.830],
  ["M9", 142.160, 109.830],
  ["M9", 142.160, 115.830],
  ["M9", 142.160, 121.830],
  ["M9", 22.160, 153.030],
  ["M9", 22.160, 159.030],
  ["M9", 22.160, 165.030],
  ["M9", 16.160, 153.030],
  ["M9", 16.160, 159.030],
  ["M9", 16.160, 165.030],
  ["M9", 10.160, 153.030],
  ["M9", 10.160, 159.030],
  ["M9", 10.160, 165.030],
  ["M9", 106.160, 153.030],
  ["M9", 106.160, 159.030],
  ["M9", 106.160, 165.030],
  ["M9", 100.160, 153.030],
  ["M9", 100.160, 159.030],
  ["M9", 100.160, 165.030],
  ["M9", 94.160, 153.030],
  ["M9", 94.160, 159.030],
  ["M9", 94.160, 165.030],
  ["M9", 190.160, 153.030],
  ["M9", 190.160, 159.030],
  ["M9", 190.160, 165.030],
  ["M9", 184.160, 153.030],
  ["M9", 184.160, 159.030],
  ["M9", 184.160, 165.030],
  ["M9", 64.160, 196.230],
  ["M9", 64.160, 202.230],
  ["M9", 64.160, 208.230],
  ["M9", 58.160, 196.230],
  ["M9", 58.160, 202.230],
  ["M9", 58.160, 208.230],
  ["M9", 52.160, 196.230],
  ["M9", 52.160, 202.230],
  ["M9", 52.160, 208.230],
  ["M9", 148.160, 196.230],
  ["M9", 148.160, 202.230],
  ["M9", 148.160, 208.230],
  ["M9", 142.160, 196.230],
  ["M9", 142.160, 202.230],
  ["M9", 142.160, 208.230],
  ["M9", 22.160, 239.430],
  ["M9", 22.160, 245.430],
  ["M9", 22.160, 251.430],
  ["M9", 16.160, 239.430],
  ["M9", 16.160, 245.430],
  ["M9", 16.160, 251.430],
  ["M9", 10.160, 239.430],
  ["M9", 10.160, 245.430],
  ["M9", 10.160, 251.430],
  ["M9", 106.160, 239.430],
  ["M9", 106.160, 245.430],
  ["M9", 106.160, 251.430],
  ["M9", 100.160, 239.430],
  ["M9", 100.160, 245.430],
  ["M9", 100.160, 251.430],
  ["M9", 94.160, 239.430],
  ["M9", 94.160, 245.430],
  ["M9", 94.160, 251.430],
  ["M9", 190.160, 239.430],
  ["M9", 190.160, 245.430],
  ["M9", 190.160, 251.430],
  ["M9", 184.160, 239.430],
  ["M9", 184.160, 245.430],
  ["M9", 184.160, 251.430],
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
reason = "scan flops are swapped after the floorplan, the chains are stitched by location after global placement and ordered along the clock tree once it is built"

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
from = ["cfg_rst_n"]
to = ["u_lane_cfg_gate.u_cell"]
modes = ["func"]
reason = "the raw cfg_rst_n opens the lanes' cfg clock gate through its enable latch; its other term, the AXI slave's cfg_awake, is 1 from the top's synchronized cfg reset through the 8-cycle quiet count after its release, so the pin alone changes the enable only at an assertion while the slave and the lane bus are idle, and never at a release; the lanes' table entry and read data gates are then closed (no bus transfer, their synchronized cfg reset released), so an edge that the latch passes early, withholds or cuts short reaches only the lanes' synchronizers: their reset synchronizers sample the asserted pin one edge earlier or later, within the 16-cycle minimum of cfg_rst_n, and their status synchronizers get at least ten more edges before a lane can be read"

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
