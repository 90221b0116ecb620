# OLOMAO-MPF lane partition: the specification's limits
kind = "block"
kit = "asap7"

# planned size of one lane partition: first estimate 22,000, corrected to 8,200 at the first
# synthesis with the table depth at 48, the top of its range; ceiling at twice that
cells = 16400

[limits]
# lane share of the 3% static drop per rail; the top holds 2.0%
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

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
name = ["rx_clk"]
modes = ["func"]
period_ns = 2.49501
uncertainty_ns = [0.008, 0.07485]

[[timing.clock]]
name = ["scan_clk*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# outline from the lane's synthesized area at 58% starting utilization, derived again once the lock search
# and the joint reset decision were mended (22.896 x 131.490 um, 3,010.6 um2)
[[goal]]
figure = "die_area_um2"
max = 3011
