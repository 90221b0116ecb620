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

# lane budgets: 40% of each core or cfg period inside the lane, 60% for the top; rx_data as the top's
# own budget, counted from the rx_clk pin that the top's rx clock port drives
[[timing.port]]
name = ["rx_data*"]
modes = ["func"]
input_ns = [0.05, 1.12]
against = "pin"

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

# ports that the specification fixes
[[allow]]
what = "constant_output"
names = ["copy_data[61]", "copy_data[62]", "copy_data[63]"]
reason = "a copy word carries three zero bits above the segment index, where the top inserts the lane number"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "an ownership table entry holds bits 25 to 0 of the written word, and the rest read 0"

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_pointer", "u_fifo.read_pointer"]
reason = "Gray-coded FIFO pointers, each through a two-stage synchronizer into the other side"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.drop_toggle", "u_rx_align.lock_loss_toggle"]
reason = "event toggles on rx_clk, synchronized into the core domain and counted on each change"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_align.locked", "u_rx_check.aligned"]
reason = "status levels on rx_clk, synchronized for the STATUS register"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.u_core_reset_sync.stage2", "u_reset.joint_clear"]
reason = "the synchronized core reset reaches the rx side through a synchronizer, where both resets seen together on four consecutive rx_clk edges set joint_clear; that register clears the write pointer and the event toggles and reaches the core side through a synchronizer, where it clears the read pointer, so that only both resets together clear the pointers"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in its own domain"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry[*].stored"]
reason = "FIFO words written on rx_clk are read on core_clk only below the synchronized write pointer"
