set platform_dir $::env(PLATFORM_DIR)
set stage_dir $::env(STAGE_DIR)
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
set flow_dir [file dirname [file normalize [info script]]]
file mkdir $stage_dir

# extraction and repair on routed wires use the router's own steps
if {![info exists ::env(ROUTED_STEPS)]} {
  error "ROUTED_STEPS names no file of routed-wire steps"
}
source $::env(ROUTED_STEPS)

# kit views: every threshold voltage the netlist may use, slow corner for timing
set threshold_voltages {R L SL}
set slow_corner SS

proc read_kit_lef {} {
  global platform_dir threshold_voltages
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $threshold_voltages {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeregfile_128x64.lef
}

proc read_kit_liberty {} {
  global platform_dir threshold_voltages slow_corner
  foreach vt $threshold_voltages {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${slow_corner}_nldm_2*.lib*] 0]
    }
  }
  read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib
}

# the kit's scan flop of the same drive for each plain flop; SDFH has QN only, like DFFHQN
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc is_standard_cell {master} {
  return [expr {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}}]
}

# standard-cell area in um2, each plain flop counted at its scan twin's area
proc scan_cell_area {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_standard_cell $master]} {
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [$db findMaster $twin]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
  return $area
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc site_size {site_name} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
      return [list [expr {double([$site getWidth]) / $units}] [expr {double([$site getHeight]) / $units}]]
    }
  }
  error "no site $site_name"
}

# A chain must not end on the first stage of a synchronizer. The last other flop moves behind the
# synchronizer stages that end the chain.
proc end_off_synchronizer {chain} {
  global synchronizer_first_stage
  set last [llength $chain]
  while {[string match $synchronizer_first_stage [[lindex $chain $last-1] getName]]} {
    incr last -1
  }
  if {$last < [llength $chain]} {
    set chain [concat [lrange $chain 0 $last-2] [lrange $chain $last end] [list [lindex $chain $last-1]]]
  }
  return $chain
}

# 5% on-chip variation unless the constraints set their own
proc read_func_timing {sdc} {
  global platform_dir
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  read_sdc $sdc
  source $platform_dir/setRC.tcl
}

# the netlist leaves out taps, which have no function
proc write_stage {name} {
  global stage_dir
  write_db $stage_dir/$name.odb
  write_def $stage_dir/$name.def
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $stage_dir/$name.v
}

proc report_placed_timing {path} {
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1
  report_worst_slack -max -digits 1 > $path
  report_tns -digits 1 >> $path
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $path
}

# a placed level must be fully constrained, legal and supplied; a port that carries a generated
# clock, such as a forwarded clock, is the clock's source and not an endpoint
proc check_placed_level {} {
  global stage_dir power_net ground_net
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $stage_dir/check_setup.rpt
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  set report [open $stage_dir/check_setup.rpt]
  set problems {}
  foreach line [split [read $report] "\n"] {
    if {[regexp {^  (\S+)$} $line -> name] && $name in $clock_sources} {
      continue
    }
    if {[string trim $line] ne "" && ![string match "Warning: There * unconstrained endpoint*" $line]} {
      lappend problems [string trim $line]
    }
  }
  close $report
  if {[llength $problems] > 0} {
    error "timing setup incomplete: [lrange $problems 0 9]"
  }
  check_placement
  foreach net [list $power_net $ground_net] {
    if {![check_power_grid -net $net]} {
      error "supply net $net is not connected to every instance"
    }
  }
}

# floorplan facts for the pin and macro scripts, one object a line
proc write_facts {path} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set facts [open $path w]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  puts $facts "die [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]"
  puts $facts "core [expr {[$core xMin] / double($units)}] [expr {[$core yMin] / double($units)}] [expr {[$core xMax] / double($units)}] [expr {[$core yMax] / double($units)}]"
  foreach grid [$block getTrackGrids] {
    set layer [$grid getTechLayer]
    set direction [$layer getDirection]
    if {$direction eq "VERTICAL"} {
      set pattern [$grid getGridPatternX 0]
    } else {
      set pattern [$grid getGridPatternY 0]
    }
    puts $facts "tracks [$layer getName] $direction [expr {[lindex $pattern 0] / double($units)}] [expr {[lindex $pattern 2] / double($units)}]"
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    puts $facts "port [$bterm getName] [$bterm getIoType]"
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        puts $facts "port_macro_pin [$bterm getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName]"
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    puts $facts "macro [$inst getName] [$master getName] [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}] [$inst getPlacementStatus] [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] [$inst getOrient]"
  }
  set masters {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set masters [[$inst getMaster] getName] [$inst getMaster]
    }
  }
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          puts $facts "macro_pin $name [$mterm getName] [[$box getTechLayer] getName] [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]"
        }
      }
    }
  }
  close $facts
}
