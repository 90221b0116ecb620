set design olomao_mpf
set utilization 0.52
set macro_halo 0.5
set sram_orientations {R0 R90}
set routing_layers M2-M7
set clock_routing_layers M4-M7
set scan_chains {
  core core_clk 24
  cfg cfg_clk 25
}
