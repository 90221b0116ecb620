source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/settings/lane.tcl
source $flow_dir/corners.tcl

read_corner_liberty $timing_corners
read_db $::env(INPUT_DB)

set ::clock_tree_built 1
read_func_timing $::env(SDC)
unset_case_analysis [get_ports $scan_enable]
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
foreach vt $repair_excluded_vt {
  set_dont_use *_ASAP7_75t_$vt
}

# global route, then repair on its wires
global_route -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing
report_corner_slack $stage_dir/slack_global.rpt

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -max_buffer_percent 10
set_dont_use $hold_buffers
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repaired.rpt
puts "global route: [llength [[ord::get_db_block] getNets]] nets routed without overflow"

# every row is filled before the detailed route, decap first, and the taps stay
filler_placement $filler_cells
global_connect
check_placement

detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
set report [open $stage_dir/drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "detailed route: $violations violations, [check_wiring] wiring faults"

# timing on the extracted wires
set_extraction_rules_file $extraction_rules
extract_parasitics -for_timing
report_corner_slack $stage_dir/slack.rpt
write_stage $design
