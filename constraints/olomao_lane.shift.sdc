# clocks
# In shift mode the top drives all three clock pins from scan_clk, and the lane's own mux passes its scan_clk pin to the receive side.
set scan_period 10000

create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
create_clock -name scan_clk_core -period $scan_period [get_ports core_clk]
create_clock -name scan_clk_cfg -period $scan_period [get_ports cfg_clk]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode
# the rx mux passes scan_clk, every scan flop takes its SI input, and rx_clk is stopped
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports rx_clk]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# port drivers and loads
if {![info exists ::without_port_drivers] || !$::without_port_drivers} {
  source [file join [file dirname [info script]] olomao_drivers.sdc]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# ports
# The tester changes its inputs at the falling edge of scan_clk and samples outputs there, half a period from the edge that shifts. The reset pins are timed as data here, since the synchronized resets are held off in test mode and the pins reach only the synchronizers' first flops, which shift like any other.
set half_period [expr {$scan_period / 2}]

set rx_inputs [get_ports {rx_data* rx_rst_n scan_in[0]}]
set_input_delay {*}[at_mean_arrival scan_clk] $half_period $rx_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max $half_period [get_ports {scan_out[0]}]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports {scan_out[0]}]

set core_inputs [get_ports {copy_ready core_rst_n scan_in[1]}]
set core_outputs [get_ports {copy_valid copy_end copy_ok copy_bx* copy_dest* copy_rank* copy_data* scan_out[1]}]
set_input_delay {*}[at_mean_arrival scan_clk_core] $half_period $core_inputs
set_output_delay {*}[at_mean_arrival scan_clk_core] -max $half_period $core_outputs
set_output_delay {*}[at_mean_arrival scan_clk_core] -min 0 $core_outputs

set cfg_inputs [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata* cfg_rst_n scan_in[2]}]
set cfg_outputs [get_ports {cfg_rdata* scan_out[2]}]
set_input_delay {*}[at_mean_arrival scan_clk_cfg] $half_period $cfg_inputs
set_output_delay {*}[at_mean_arrival scan_clk_cfg] -max $half_period $cfg_outputs
set_output_delay {*}[at_mean_arrival scan_clk_cfg] -min 0 $cfg_outputs
