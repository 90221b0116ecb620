# the top's functional constraints with two nanoseconds of uncertainty, which no path meets
source constraints/olomao_mpf.func.sdc
set_clock_uncertainty -setup 2000 [get_clocks core_clk]
set_clock_uncertainty -hold 2000 [get_clocks core_clk]
