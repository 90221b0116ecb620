source [file join [file dirname [info script]] common.tcl]
set level $::env(PARASITICS_LEVEL)
source $flow_dir/settings/$level.tcl
source $flow_dir/corners.tcl

# estimated wires of the tree stage at the typical corner, for the power of an attempt before routing
set timing_corners {TT}
if {$level eq "top"} {
  source $flow_dir/top/corners.tcl
  read_top_liberty
} else {
  read_corner_liberty $timing_corners
}
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_func_timing $::env(SDC)
if {$level eq "top"} {
  set_upper_layer_resistance
}
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement -spef_file $::env(SPEF)
