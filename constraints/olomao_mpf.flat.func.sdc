# rx crossings inside the lanes
# Read after the top's func constraints when the lanes are timed flat inside the top. Each lane's rx clock is
# asynchronous to core_clk and cfg_clk, and every crossing passes a synchronizer or is read behind one, so it is
# bounded by one core period and has no hold check, as in the lane's own constraints. The top's own timing sees
# the lanes as timing views, where no such path exists, so it never reads this file.
set flat_rx_clocks [get_clocks rx*_clk]
if {[llength $flat_rx_clocks] != 8} {
  error "flat func constraints: [llength $flat_rx_clocks] rx clocks where the top has 8 lanes"
}

foreach flat_rx_clock $flat_rx_clocks {
  set_max_delay -ignore_clock_latency 940 -from $flat_rx_clock -to [get_clocks {core_clk cfg_clk}]
  set_false_path -hold -from $flat_rx_clock -to [get_clocks {core_clk cfg_clk}]
  set_max_delay -ignore_clock_latency 940 -from [get_clocks {core_clk cfg_clk}] -to $flat_rx_clock
  set_false_path -hold -from [get_clocks {core_clk cfg_clk}] -to $flat_rx_clock
}
