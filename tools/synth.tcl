# words: pairs of top, out, sdc, liberty, rtl, parameters, blackboxes, threads
set words [dict merge {parameters {} blackboxes {} threads 1} $argv]
set top [dict get $words top]
set out [dict get $words out]

set_thread_count [dict get $words threads]

# standard cells first, since the first library sets the units, then macros
foreach lib [dict get $words liberty] {
  read_liberty $lib
}

# flops without a scan twin and the platform's weakest drives stay out; scan flops come in after the floorplan
set_dont_use {*DFFHQx4* *DFFLQx4* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

set read_options {}
foreach parameter [dict get $words parameters] {
  lappend read_options -parameter $parameter
}
foreach box [dict get $words blackboxes] {
  lappend read_options -blackbox $box
}
read_rtl -top $top {*}$read_options [dict get $words rtl]

# registers keep their names and stored polarity, so the netlist pairs with the RTL register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Port budgets count from the mean clock arrival at the registers once the tree is built, so the
# estimate puts no tree depth between a port and its registers.
set_layout_estimate -figures {latency 0}

read_sdc -read_dir /opt/signoff [dict get $words sdc]

synthesize -stages $out/stages

# reports
report_results
report_results > $out/results.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cell_usage.txt

# cell counts; macros and hardened blocks apart
set counts [dict create cells 0 logic_cells 0 flops 0 clock_gates 0 buffers 0 slvt_cells 0 area_um2 0.0 macros 0]
foreach cell [get_cells *] {
  set kind [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    dict incr counts macros
    continue
  }
  dict incr counts cells
  dict set counts area_um2 [expr {[dict get $counts area_um2] + [get_property $cell area]}]
  if {[string match *_SL $kind]} {
    dict incr counts slvt_cells
  }
  if {[string match DFF* $kind] || [string match SDF* $kind]} {
    dict incr counts flops
  } elseif {[string match ICG* $kind]} {
    dict incr counts clock_gates
  } elseif {[get_property $cell is_buffer] || [string match TIE* $kind]} {
    dict incr counts buffers
    continue
  }
  dict incr counts logic_cells
}
dict set counts area_um2 [format %.1f [dict get $counts area_um2]]

set report [open $out/counts.txt w]
dict for {name value} $counts {
  puts $report "$name $value"
  puts "$top $name $value"
}
close $report

write_netlist $out/$top.v
