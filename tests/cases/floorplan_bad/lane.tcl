set design olomao_lane
set utilization 0.70
set routing_layers M2-M7
set clock_routing_layers M4-M5
set scan_chains {
  rx rx_clk 0
  core core_clk 1
}
