# standard-cell power of one activity window on the final netlists, at the typical corner
set platform_dir $::env(PLATFORM_DIR)
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach vt {R L SL} {
    set libraries [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_2*.lib*]]
    if {[llength $libraries] == 0} {
      error "no $group ${vt}VT Liberty at TT"
    }
    read_liberty [lindex $libraries 0]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design olomao_mpf
# Port budgets play no part in power, so the constraints are read as before the tree, which skips the
# timing update behind each budget's reference pin, and the clocks are propagated afterwards.
set ::clock_tree_built 0
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
  foreach lane [get_cells -filter {ref_name == olomao_lane} u_lane*] {
    read_spef -path [get_name $lane] $::env(LANE_SPEF)
  }
}
read_vcd -scope olomao_tb/dut $::env(VCD)
report_activity_annotation
report_power -digits 6
puts "power window done"
