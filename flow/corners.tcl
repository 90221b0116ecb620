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
