# clocks
set core_period 941.176
set cfg_period 1882.353
set rx_period 2495.01
set lanes {0 1 2 3 4 5 6 7}

create_clock -name core_clk -period $core_period [get_ports core_clk]

# cfg_clk is generated on the output of the clock gate that passes every other core_clk pulse, not on the toggle register behind its enable
set divider_gate [get_cells -hierarchical -filter {ref_name == ICGx1_ASAP7_75t_R} u_clock_reset*]
if {[llength $divider_gate] != 1} {
  error "u_clock_reset holds [llength $divider_gate] clock gates where the cfg_clk divider needs one"
}
set divider_out [get_pins -of_objects $divider_gate -filter {direction == output}]
create_generated_clock -name cfg_clk -source [get_ports core_clk] -master_clock core_clk -edges {1 2 5} $divider_out

# cfg_clk leaves on cfg_clk_out for the AXI4-Lite master
create_generated_clock -name cfg_clk_out -source $divider_out -master_clock cfg_clk -divide_by 1 [get_ports cfg_clk_out]

foreach lane $lanes {
  create_clock -name rx${lane}_clk -period $rx_period [get_ports rx${lane}_clk]
}

# setup uncertainty is 3% of each period, rounded up to 10 fs
set_clock_uncertainty -setup 28.24 [get_clocks core_clk]
set_clock_uncertainty -setup 56.48 [get_clocks {cfg_clk cfg_clk_out}]
set_clock_uncertainty -setup 74.86 [get_clocks rx*_clk]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode
# The root muxes pass core_clk and the divided clock, and every scan flop takes its D input. scan_clk and scan_in are held while the chains are not in use.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_clk]
set_case_analysis 0 [get_ports scan_in*]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# the frame RAM has a typical timing view only
set frame_ram [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 $frame_ram
set_timing_derate -late -cell_delay 1.10 $frame_ram

# port drivers and loads
# the block's timing views are written without the drivers, since the chip's own cells drive its pins
if {![info exists ::without_port_drivers] || !$::without_port_drivers} {
  source [file join [file dirname [info script]] olomao_drivers.sdc]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# receive links
# No register of the top is on an rx clock, whose port drives its lane's pin directly, so these budgets
# count from the port. Flat timing would otherwise take the lane's registers behind its own tree as the
# reference and credit the inputs with that tree's delay.
foreach lane $lanes {
  set rx_inputs [get_ports rx${lane}_data*]
  set_input_delay -clock rx${lane}_clk -max 1120 $rx_inputs
  set_input_delay -clock rx${lane}_clk -min 50 $rx_inputs
}

# destination links
set destination_outputs [get_ports {dst*_valid dst*_data* dst*_last}]
set_output_delay {*}[at_mean_arrival core_clk] -max 470 $destination_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $destination_outputs

# dstD_ready leaves a transmitter register that needs the same 470 ps on its side as the link outputs
set_input_delay {*}[at_mean_arrival core_clk] -max 470 [get_ports dst*_ready]
set_input_delay {*}[at_mean_arrival core_clk] -min 50 [get_ports dst*_ready]

# bunch crossing strobe
set_input_delay {*}[at_mean_arrival core_clk] -max 380 [get_ports bx_strobe]
set_input_delay {*}[at_mean_arrival core_clk] -min 50 [get_ports bx_strobe]

# AXI4-Lite
# The master's outputs take 1030 ps of the cfg_clk period, and its inputs get the same 1030 ps, so the top keeps 852 ps on either side.
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}[at_mean_arrival cfg_clk_out] -max 1030 $axi_inputs
set_input_delay {*}[at_mean_arrival cfg_clk_out] -min 50 $axi_inputs
set_output_delay {*}[at_mean_arrival cfg_clk_out] -max 1030 $axi_outputs
set_output_delay {*}[at_mean_arrival cfg_clk_out] -min 0 $axi_outputs

# scan outputs
# Chain 3L+k is lane L's chain k (rx, core, cfg), chains 24 to 36 are the top's own core chains and chain 37 its cfg chain. The chip takes 40% of the chain's period, rounded up to a whole picosecond, which leaves the lane its 40% and the top's wires 20%.
proc chain_output {chain clock period} {
  set scan_output [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}[at_mean_arrival $clock] -max [expr {ceil(0.4 * $period)}] $scan_output
  set_output_delay {*}[at_mean_arrival $clock] -min 0 $scan_output
}
foreach lane $lanes {
  chain_output [expr {3 * $lane}] rx${lane}_clk $rx_period
  chain_output [expr {3 * $lane + 1}] core_clk $core_period
  chain_output [expr {3 * $lane + 2}] cfg_clk $cfg_period
}
foreach chain {24 25 26 27 28 29 30 31 32 33 34 35 36} {
  chain_output $chain core_clk $core_period
}
chain_output 37 cfg_clk $cfg_period

# resets
# Each reset port is asynchronous and enters only synchronizers, here and in the lanes, so it is bounded by one core period and has no hold check. The zero input delay on its own domain's clock lets every timer count the path as constrained.
# cfg_rst_n also opens the lanes' cfg clock gate through its enable latch. It decides that enable alone only at an assertion while the AXI slave and the lane bus are idle, so its path is bounded like the others and takes no hold check.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock cfg_clk [get_ports cfg_rst_n]
foreach lane $lanes {
  set_input_delay 0 -clock rx${lane}_clk [get_ports rx${lane}_rst_n]
}
set reset_inputs [get_ports {core_rst_n cfg_rst_n rx*_rst_n}]
set_max_delay -ignore_clock_latency 940 -from $reset_inputs
set_false_path -hold -from $reset_inputs
