# kit Liberty by corner, for stages that repair or time more than the slow corner
# The FF corner ships a later SIMPLE file beside the set of the other corners, so the earliest date is taken.
set timing_corners {SS TT FF}

proc read_corner_liberty {corners} {
  global platform_dir threshold_voltages
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt $threshold_voltages {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty -corner $corner [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib*]] 0]
      }
    }
  }
}

# both modes at every corner: the functional mode keeps the corners' own scenes, and shift gets one scene a corner
proc read_mode_constraints {func_sdc shift_sdc} {
  global timing_corners
  set_mode func
  read_func_timing $func_sdc
  set_mode shift
  read_sdc $shift_sdc
  foreach corner $timing_corners {
    define_scene shift_$corner -mode shift -liberty [lmap library [get_libs *_${corner}_*] {get_name $library}]
  }
  set_mode func
}

# worst slack and its sum for each scene and check, one line each
proc report_corner_slack {path} {
  global timing_corners
  set report [open $path w]
  foreach mode {func shift} {
    foreach corner $timing_corners {
      set scene [expr {$mode eq "func" ? $corner : "shift_$corner"}]
      foreach {check kind} {max setup min hold} {
        set worst [get_property [lindex [find_timing_paths -path_delay $check -scenes $scene -sort_by_slack -group_path_count 1] 0] slack]
        set total 0.0
        foreach path [find_timing_paths -path_delay $check -scenes $scene -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
          set total [expr {$total + [get_property $path slack]}]
        }
        set line [format "%-5s %-3s %-5s wns %8.1f ps tns %10.1f ps" $mode $corner $kind $worst $total]
        puts $line
        puts $report $line
      }
    }
  }
  close $report
}

proc count_violations {path} {
  set report [open $path]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
  return $violations
}

# cells of the design with their area, the SLVT ones and the hold buffers, which hold repair names hold<n>,
# and the signal wire length
proc cell_figures {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set figures [dict create cells 0 slvt 0 area 0.0 hold_cells 0 hold_area 0.0 wire 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    dict incr figures cells
    dict set figures area [expr {[dict get $figures area] + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      dict incr figures slvt
    }
    if {[string match hold* [$inst getName]]} {
      dict incr figures hold_cells
      dict set figures hold_area [expr {[dict get $figures hold_area] + $area}]
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set figures wire [expr {[dict get $figures wire] + double([$wire getLength]) / $units}]
    }
  }
  return $figures
}

# setup repair, then hold repair with the delay cells allowed, then legal places
proc repair_setup_hold {} {
  global setup_margin hold_margin hold_buffers
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  unset_dont_use $hold_buffers
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only -max_buffer_percent 10
  set_dont_use $hold_buffers
  detailed_placement
}

# timing repair once the tree stands, with its reports
proc repair_after_tree {stage_dir} {
  global hold_area_budget
  repair_setup_hold

  report_corner_slack $stage_dir/slack.rpt
  report_clock_skew -digits 1 > $stage_dir/skew.rpt
  report_clock_latency -digits 1 > $stage_dir/latency.rpt
  report_checks -path_delay min -scenes {FF shift_FF} -group_path_count 5 -format full_clock_expanded -digits 1 > $stage_dir/hold_ff.rpt
  report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded -digits 1 > $stage_dir/setup_ss.rpt

  # hold buffers against their budget of cell area
  set figures [cell_figures]
  puts [format "hold buffers %d, %.2f um2 of %.1f um2 cell area (%.2f%%, budget %.0f%%)" \
    [dict get $figures hold_cells] [dict get $figures hold_area] [dict get $figures area] \
    [expr {100 * [dict get $figures hold_area] / [dict get $figures area]}] [expr {100 * $hold_area_budget}]]
}
