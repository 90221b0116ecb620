# OLOMAO-MPF top level: the specification's limits
kind = "block"
kit = "asap7"

# planned size of the top's own logic, partitions excluded: first estimate 18,000, corrected to
# 50,000 at the first synthesis with six entries a lane port; ceiling at twice that
cells = 100000

[limits]
# 3% static drop per rail, shared between levels: top 2.0%, lane partition 1.0%
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
# fixed budget per frame buffer SRAM for power and IR analysis
macro_mw.fakeregfile_128x64 = 4.0

[timing]
# longest bound on an rx/core crossing or an asynchronous input: one core_clk period
max_delay_ns = 0.94

# clocks: setup uncertainty 3% of each period, hold uncertainty 8 ps
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.941176
uncertainty_ns = [0.008, 0.028235]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 1.882353
uncertainty_ns = [0.008, 0.056471]

[[timing.clock]]
name = ["rx*_clk"]
modes = ["func"]
period_ns = 2.49501
uncertainty_ns = [0.008, 0.07485]

[[timing.clock]]
name = ["scan_clk*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# interface budgets against the mean clock arrival; a sending register changes no earlier than 50 ps after its clock
[[timing.port]]
name = ["rx*_data*"]
modes = ["func"]
input_ns = [0.05, 1.12]

[[timing.port]]
name = ["dst*_valid", "dst*_data*", "dst*_last"]
modes = ["func"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["s_axi_aw*", "s_axi_w*", "s_axi_bready", "s_axi_ar*", "s_axi_rready"]
modes = ["func"]
input_ns = [0.05, 1.03]

[[timing.port]]
name = ["bx_strobe"]
modes = ["func"]
input_ns = [0.05, 0.38]

# sustained full load keeps every copy that the reference model keeps; printed by the workload run
[[goal]]
figure = "bench_kept_copies_pct"
min = 100

# last word of a frame at a lane input to the last kept copy at an output, no contention; printed by the latency run only
[[goal]]
figure = "bench_latency_cycles"
max = 34

# outline: the row of eight lanes and the top's strip at 52% starting utilization, derived again from the
# synthesized levels once the lane ports grew to 12 entries to mend a busy destination stalling every port
# (202.608 x 274.860 um, 55,688.8 um2)
[[goal]]
figure = "die_area_um2"
max = 55689
