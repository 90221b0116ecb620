source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/settings/lane.tcl

read_db $::env(INPUT_DB)
read_kit_liberty
read_func_timing $::env(SDC)
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
foreach vt $repair_excluded_vt {
  set_dont_use *_ASAP7_75t_$vt
}
set_max_fanout $max_fanout [current_design]

# a first placement gives the flops their places, then the chains are stitched by location
global_placement -density $place_density -skip_io
source $flow_dir/scan_stitch.tcl
global_placement -density $place_density -timing_driven -skip_io -incremental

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
write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef
write_timing_model -library_name ${design}_slow $stage_dir/${design}_slow.lib
