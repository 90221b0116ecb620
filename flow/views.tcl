source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/lane.tcl
source $flow_dir/corners.tcl

# abstract for the top's floorplan and router
if {[info exists ::env(VIEW_LEF)]} {
  read_db $::env(INPUT_DB)
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  exit
}

# timing model of one corner, with only that corner's Liberty loaded
# The constraints are read without the port drivers, since the top's own cells and tree drive the lane's pins.
set corner_of {slow SS typical TT fast FF}
read_corner_liberty [list [dict get $corner_of $::env(VIEW_CORNER)]]
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
set ::without_port_drivers 1
read_func_timing $::env(SDC)
read_spef $::env(SPEF)
report_checks -path_delay min_max -format end -group_path_count 1
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) -cell_name $design $::env(VIEW_LIB)
