source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/settings/top.tcl

read_db $::env(INPUT_DB)
read_kit_liberty
read_liberty $::env(LANE_LIB)
read_func_timing $::env(SDC)
foreach {layer resistance} $upper_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
foreach vt $repair_excluded_vt {
  set_dont_use *_ASAP7_75t_$vt
}
set_max_fanout $max_fanout [current_design]

# a first placement gives the flops their places, then the chains are stitched by location
# The pins are placed with the floorplan, so both passes keep their timing and routability aims.
global_placement -density $place_density -routability_driven
source $flow_dir/scan_stitch.tcl
global_placement -density $place_density -timing_driven -routability_driven -incremental

source $flow_dir/scan_enable.tcl
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement

estimate_parasitics -placement
check_placed_level
report_placed_timing $stage_dir/timing.rpt
write_stage $design
