# settings that both levels share
source [file join [file dirname [info script]] common.tcl]

# floorplan
set design olomao_mpf
set utilization 0.52
set utilization_tolerance 0.01
# strip height derived from the synthesized top at the starting utilization
set frozen_strip_height 133.65
set site asap7sc7p5t
set core_margin 2.16
set lane_master olomao_lane
set lane_index_pattern {u_lane(\d+)}
set lane_channel 2.16
# Rows between the south edge and the lanes hold a buffer for each receive port. Tap insertion drops
# a band of two or three rows under the lanes' keep-out, so the band has four.
set port_band_rows 4
# the row of lanes, and so the strip, is held to 200 um so that a crossbar wire between a lane
# port and a destination slice fits the request and grant loop into one core cycle
set row_length 200.0
set sram_master fakeregfile_128x64
set sram_index_pattern {u_dest(\d+)\.}
# keep-out around the lanes and SRAMs; at the lanes it fills the channels
set macro_halo 2.16
set sram_orientations {R0 MY}
# rows of logic between the SRAMs and the north edge
set strip_margin 1.08
# lane outlines snap to the common pitch of the placement site (0.054) and the M5 tracks (0.048)
set lane_grid 0.432

# pins
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_min_tracks 2
set pin_widths {M3 0.018 M4 0.024 M5 0.024}
set pin_length 0.384
set pin_sides {
  south {rx*_clk rx*_rst_n rx*_data*}
  north {dst*_valid dst*_ready dst*_data* dst*_last core_clk}
  west {s_axi_* bx_strobe core_rst_n cfg_rst_n cfg_clk_out scan_clk scan_en test_mode scan_in* scan_out*}
}
set pin_groups_west {
  axi {s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*}
  control {bx_strobe core_rst_n cfg_rst_n cfg_clk_out}
  scan {scan_clk scan_en test_mode scan_in* scan_out*}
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
# the SRAM grid keeps out of the nearest rows' rails, which are cut at the macro halo
set sram_grid_halo 1.08
set sram_strap_pitch 0.72
set sram_strap_offset 0.54
# Each SRAM draws about 14 mA through its M4 rails, so its own grid adds dense M6 straps over it,
# and the mesh above is dense enough to carry that current to bumps up to 35 um away. M6 and M7 take
# only the widths of the kit's table (0.032, 0.16, 0.288, 0.416 and 0.544 um).
set sram_mesh {
  M6 0.288 0.096 1.08 0.3
}
# The M6 offset keeps every pair of straps at least 0.6 um clear of the lanes' north-edge pins, whose
# vias up to M6 the straps would otherwise block.
set mesh {
  M6 0.288 0.096 5.4 0.2
  M7 0.544 0.128 5.4 4.0
  M8 2.0 1.0 6.0 2.0
  M9 2.0 1.0 6.0 2.0
}
# via pitches that keep pdngen's arrays within the kit's cut spacing
set mesh_cut_pitch {
  M6 M7 0.078
  M8 M9 0.114
}
# the chip's bumps over the die, VDD and VSS in a checkerboard, for the sign-off sources
set bump_pitch 43.2
set bump_pad 16.0
set bump_layer M9
# the platform leaves M8 and M9 without resistance; values of the extraction rules
set upper_layer_resistance {
  M8 8.4e-3
  M9 8.9e-3
}

# placement
set routing_layers M2-M7
set clock_routing_layers M4-M7
# repairs may use SLVT, within the specification's quarter of the cells
set repair_excluded_vt {}
set place_density 0.58
set max_fanout 24

# scan: the lanes carry chains 0 to 23 through their own pins. The top's core flops are split by
# location over thirteen chains, so that none is longer than the lane's longest chain, which
# sets the shift time; the floorplan check holds every top chain to the lane's longest.
set scan_chains {
  core core_clk {24 25 26 27 28 29 30 31 32 33 34 35 36}
  cfg cfg_clk 37
}

# clock tree
# Each SRAM's clock pins join the core tree after it is built, at a net this much ahead of the
# mean register arrival at the slow corner. Their inputs need 50 ps of hold, and hold repair makes up what
# the lead does not give, since a lead of 60 ps put the SRAMs 90 ps before the latest register.
set sram_clock_lead 30
set sram_clock_reach 40.0
set sram_clock_buffer BUFx8_ASAP7_75t_L
set sram_clock_buffer_offset 3.0
set sram_clock_repeater BUFx12f_ASAP7_75t_L
# a tap may arrive this late against the aim; delay cells make up an early one
set sram_clock_tolerance 10.0
set sram_clock_delay_cell BUFx2_ASAP7_75t_L
set sram_clock_delay_limit 8
# Free registers move to a larger free leaf when every one of them stays within this reach (um), and
# parallel buffers that stand this close fold into one up to the fanout; both change arrivals by about 10 ps.
set free_leaf_reach 25.0
set fold_reach 15.0
set fold_fanout 8
set port_buffer BUFx4_ASAP7_75t_R
# Chains are ordered along the tree once it stands; at a branch point, branches that arrive within this
# window (ps, slow corner) of the latest count as equal and go nearest first.
set scan_order_window 10
# each lane's scan_clk buffer stands this far (um) above its pin, behind delay cells that match the
# lane's receive registers to its core registers in shift mode
set scan_clock_buffer_offset 4.0
set scan_clock_delay_cell BUFx2_ASAP7_75t_R
# the strong buffer above the middle of the lane row that drives the lanes' scan_clk buffers
set scan_clock_repeater BUFx12f_ASAP7_75t_R
set scan_clock_repeater_offset 8.0
# delay cells ahead of the early lanes' core_clk pins, this far (um) above the pin
set lane_clock_delay_cell BUFx2_ASAP7_75t_R
set lane_clock_delay_offset 4.0
set lane_clock_delay_limit 6
set scan_clock_delay_limit 24
# the lanes' cfg gate stands this far (um) above the middle of their cfg_clk pins, clear of the keep-out
set lane_cfg_gate_offset 4.0

# leakage recovery after routing: the setup slack that each step of SLVT-to-LVT swaps must leave, and the
# floors of cell slack that the steps take in turn
set leakage_setup_margin 20
set leakage_steps {80 60 45 35 25}
