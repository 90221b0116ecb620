# clocks
set core_period 941.176
set cfg_period 1882.353
set rx_period 2495.01

create_clock -name core_clk -period $core_period [get_ports core_clk]

# cfg_clk is made at the top by a clock gate that passes every other core_clk pulse, so it rises with core_clk and stays high for half a core period
create_clock -name cfg_clk -period $cfg_period -waveform [list 0 [expr {$core_period / 2}]] [get_ports cfg_clk]

create_clock -name rx_clk -period $rx_period [get_ports rx_clk]

# setup uncertainty is 3% of each period, rounded up to 10 fs
set_clock_uncertainty -setup 28.24 [get_clocks core_clk]
set_clock_uncertainty -setup 56.48 [get_clocks cfg_clk]
set_clock_uncertainty -setup 74.86 [get_clocks rx_clk]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode
# The rx mux passes rx_clk and every scan flop takes its D input. scan_clk and scan_in are held while the chains are not in use.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_clk]
set_case_analysis 0 [get_ports scan_in*]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# port drivers and loads
# the lane's timing views are written without the drivers, since the top's clock tree and cells drive its pins
if {![info exists ::without_port_drivers] || !$::without_port_drivers} {
  source [file join [file dirname [info script]] olomao_drivers.sdc]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# receive link
# The top's rx clock port drives the rx_clk pin with no tree between them, and the top times its
# rx ports from that port. These budgets therefore count from the rx_clk pin, not from the registers
# behind the lane's own tree, so hold repair gives the inputs the delay of that tree.
set rx_inputs [get_ports rx_data*]
set_input_delay -clock rx_clk -max 1120 $rx_inputs
set_input_delay -clock rx_clk -min 50 $rx_inputs

# north edge
# The lane takes 40% of its clock's period on each north-edge port and leaves 60%, rounded up to a whole picosecond, to the top's logic and wires.
set core_outside [expr {ceil(0.6 * $core_period)}]
set cfg_outside [expr {ceil(0.6 * $cfg_period)}]
set rx_outside [expr {ceil(0.6 * $rx_period)}]

set copy_outputs [get_ports {copy_valid copy_end copy_ok copy_bx* copy_dest* copy_rank* copy_data*}]
set_output_delay {*}[at_mean_arrival core_clk] -max $core_outside $copy_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $copy_outputs
set_input_delay {*}[at_mean_arrival core_clk] -max $core_outside [get_ports copy_ready]
set_input_delay {*}[at_mean_arrival core_clk] -min 50 [get_ports copy_ready]

set cfg_inputs [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}[at_mean_arrival cfg_clk] -max $cfg_outside $cfg_inputs
set_input_delay {*}[at_mean_arrival cfg_clk] -min 50 $cfg_inputs
set_output_delay {*}[at_mean_arrival cfg_clk] -max $cfg_outside [get_ports cfg_rdata*]
set_output_delay {*}[at_mean_arrival cfg_clk] -min 0 [get_ports cfg_rdata*]

foreach chain {0 1 2} clock {rx_clk core_clk cfg_clk} outside [list $rx_outside $core_outside $cfg_outside] {
  set scan_output [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}[at_mean_arrival $clock] -max $outside $scan_output
  set_output_delay {*}[at_mean_arrival $clock] -min 0 $scan_output
}

# resets
# Each reset pin is asynchronous and enters only its synchronizer, so it is bounded by one core period and has no hold check. The zero input delay on its own domain's clock lets every timer count the path as constrained.
set_input_delay 0 -clock rx_clk [get_ports rx_rst_n]
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock cfg_clk [get_ports cfg_rst_n]
set reset_inputs [get_ports {rx_rst_n core_rst_n cfg_rst_n}]
set_max_delay -ignore_clock_latency 940 -from $reset_inputs
set_false_path -hold -from $reset_inputs

# receive to core crossings
# rx_clk is asynchronous to core_clk and cfg_clk. Every crossing passes a synchronizer or is read behind one, so it is bounded by one core period and has no hold check.
set_max_delay -ignore_clock_latency 940 -from [get_clocks rx_clk] -to [get_clocks {core_clk cfg_clk}]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks {core_clk cfg_clk}]
set_max_delay -ignore_clock_latency 940 -from [get_clocks {core_clk cfg_clk}] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks {core_clk cfg_clk}] -to [get_clocks rx_clk]
