source [file join [file dirname [info script]] common.tcl]
set level [expr {[info exists ::env(VIEW_LEVEL)] ? $::env(VIEW_LEVEL) : "lane"}]
source $flow_dir/settings/$level.tcl
source $flow_dir/corners.tcl

# abstract for the floorplan and router of the level above
if {[info exists ::env(VIEW_LEF)]} {
  read_db $::env(INPUT_DB)
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  exit
}

# timing model of one corner, with only that corner's Liberty loaded
# The constraints are read without the port drivers, since the cells of the level above drive the pins.
set corner_of {slow SS typical TT fast FF}
set corner [dict get $corner_of $::env(VIEW_CORNER)]
read_corner_liberty [list $corner]

# the top's macros at the same corner, the frame RAM by its one typical view
if {$level eq "top"} {
  read_liberty -corner $corner $platform_dir/lib/NLDM/$sram_master.lib
  read_liberty -corner $corner $::env(LANE_VIEWS)/${lane_master}_$::env(VIEW_CORNER).lib
}

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
set ::without_port_drivers 1
read_func_timing $::env(SDC)
read_spef $::env(SPEF)
report_checks -path_delay min_max -format end -group_path_count 1
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) -cell_name $design $::env(VIEW_LIB)
