# clocks
# in shift mode scan_clk drives every register through the root muxes and the lanes' rx muxes
set scan_period 10000

create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

# the cfg root mux passes scan_clk, so cfg_clk_out forwards it
create_generated_clock -name scan_clk_out -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 [get_ports cfg_clk_out]

set_clock_uncertainty -setup 300 [get_clocks {scan_clk scan_clk_out}]
set_clock_uncertainty -hold 8 [get_clocks {scan_clk scan_clk_out}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode
# The root muxes pass scan_clk and every scan flop takes its SI input. The functional clocks are stopped.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports {core_clk rx*_clk}]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# the frame RAM has a typical timing view only
set frame_ram [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 $frame_ram
set_timing_derate -late -cell_delay 1.10 $frame_ram

# port drivers and loads
if {![info exists ::without_port_drivers] || !$::without_port_drivers} {
  source [file join [file dirname [info script]] olomao_drivers.sdc]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# ports
# The tester changes its inputs at the falling edge of scan_clk and samples the outputs there, half a period from the edge that shifts. The reset ports are timed as data here, since the synchronized resets are held off in test mode and the ports reach only the synchronizers' first flops, which shift like any other, and the enable of the lanes' cfg clock gate, which scan_en holds open.
set half_period [expr {$scan_period / 2}]
set data_inputs [get_ports {core_rst_n cfg_rst_n rx*_rst_n rx*_data* dst*_ready bx_strobe s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready scan_in*}]
set data_outputs [get_ports {dst*_valid dst*_data* dst*_last s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid scan_out*}]
set_input_delay {*}[at_mean_arrival scan_clk] $half_period $data_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max $half_period $data_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 $data_outputs
