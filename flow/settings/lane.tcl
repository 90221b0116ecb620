# settings that both levels share
source [file join [file dirname [info script]] common.tcl]

# floorplan
set design olomao_lane
set utilization 0.58
set utilization_tolerance 0.01
# core height derived from the synthesized lane at the starting utilization (lane 22.896 x 131.49 um)
set frozen_core_height 128.79
set site asap7sc7p5t
set core_margin_bottom 1.35
set core_margin_top 1.35
set core_margin_side 0.216

# pins
set pin_layers {M5 M3}
set pin_min_tracks 2
set pin_widths {M3 0.018 M4 0.024 M5 0.024}
set pin_length 0.384
set pin_sides {
  south {rx_clk rx_rst_n rx_data*}
  north {*}
}
# north edge groups from west to east: the copy channel faces the lane ports, the
# configuration bus and clocks sit in the middle, scan at the east end
set pin_groups_north {
  copy {copy_*}
  cfg {cfg_valid cfg_write cfg_addr* cfg_wdata* cfg_rdata*}
  clocks {core_clk core_rst_n cfg_clk cfg_rst_n}
  scan {scan_clk scan_en test_mode scan_in* scan_out*}
}
set pin_groups_south {
  rx {rx_clk rx_rst_n rx_data*}
}

# taps
set tap_distance 25

# power grid
set power_net VDD
set ground_net VSS
set rail_width 0.018
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 1.5

# placement
set routing_layers M2-M5
set clock_routing_layers M4-M5
# the lane meets its clocks without SLVT, the leakiest flavour, so repairs leave it out
set repair_excluded_vt {SL}
set place_density 0.70
set max_fanout 24

# scan: domain, clock, chain index on scan_in and scan_out
set scan_chains {
  rx rx_clk 0
  core core_clk 1
  cfg cfg_clk 2
}
