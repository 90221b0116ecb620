source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/settings/lane.tcl
source $flow_dir/corners.tcl

read_corner_liberty $timing_corners
read_db $::env(INPUT_DB)

read_func_timing $::env(SDC)
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
foreach vt $repair_excluded_vt {
  set_dont_use *_ASAP7_75t_$vt
}
set_max_fanout $max_fanout [current_design]

# port buffers
# Ports held by case analysis in the functional mode switch in shift, so they get their buffers by hand and keep them.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
# Their names leave out the bus brackets, which parasitic files would read as bits of a bus.
foreach port [get_ports {scan_in* test_mode scan_clk}] {
  set name [string map {[ _ ] {}} [get_full_name $port]]
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects $port] \
    -buffer_name ${name}_buffer -net_name ${name}_buffered]
  set_dont_touch $buffer
}
detailed_placement

# clock tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size -apply_ndr none
report_cts -out_file $stage_dir/cts.rpt
detailed_placement

# shift mode is timed beside the functional one once the tree stands, since it defines its clocks on the same pins
# It holds rx_clk's tree against the core and cfg trees at the synchronizers, which the functional constraints leave without a hold check.
set ::clock_tree_built 1
read_mode_constraints $::env(SDC) $::env(SHIFT_SDC)
estimate_parasitics -placement
report_clock_latency -digits 1 > $stage_dir/latency_tree.rpt

# setup, then hold with the delay cells allowed
repair_design
repair_timing -setup -setup_margin $setup_margin
set before_hold [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -max_buffer_percent 10
set_dont_use $hold_buffers
detailed_placement

report_corner_slack $stage_dir/slack.rpt
report_clock_skew -digits 1 > $stage_dir/skew.rpt
report_clock_latency -digits 1 > $stage_dir/latency.rpt
report_checks -path_delay min -scenes {FF shift_FF} -group_path_count 5 -format full_clock_expanded -digits 1 > $stage_dir/hold_ff.rpt
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded -digits 1 > $stage_dir/setup_ss.rpt

# hold buffers against their budget of cell area
set hold_count 0
set hold_area 0.0
set cell_area 0.0
set known [lsort $before_hold]
set units [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![is_standard_cell $master] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  set cell_area [expr {$cell_area + $area}]
  if {[lsearch -sorted $known [$inst getName]] < 0 && [regexp {^(BUF|HB)} [$master getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
puts [format "hold buffers %d, %.2f um2 of %.1f um2 cell area (%.2f%%, budget %.0f%%)" \
  $hold_count $hold_area $cell_area [expr {100 * $hold_area / $cell_area}] [expr {100 * $hold_area_budget}]]
report_design_area
check_placement

write_stage $design
