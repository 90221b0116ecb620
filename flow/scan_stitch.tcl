# chains by location: each clock domain is split into compact groups of equal size, one for each of its
# chains, and each chain is folded once along the longer side of its flops' spread so that it starts and
# ends near its scan ports
set block [ord::get_db_block]

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc chain_order {flops port_x port_y band} {
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [inst_centre $flop] x y
    lappend xs $x
    lappend ys $y
  }
  set vertical [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) >= ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set items {}
  foreach flop $flops x $xs y $ys {
    if {$vertical} {
      lappend items [list $flop $y $x]
    } else {
      lappend items [list $flop $x $y]
    }
  }
  if {$vertical} {
    set port_along $port_y
  } else {
    set port_along $port_x
  }

  # two halves across the long side; the chain runs away from the port in one and back in the other
  set items [lsort -real -index 2 $items]
  set half [expr {[llength $items] / 2}]
  set order {}
  foreach part [list [lrange $items 0 [expr {$half - 1}]] [lrange $items $half end]] direction {away back} {
    set along [lmap item $part {lindex $item 1}]
    set centre [expr {([tcl::mathfunc::min {*}$along] + [tcl::mathfunc::max {*}$along]) / 2.0}]
    set outward [expr {$port_along <= $centre ? 1 : -1}]
    if {$direction eq "back"} {
      set outward [expr {-$outward}]
    }
    set keyed {}
    foreach item $part {
      lassign $item flop along across
      set step [expr {int(floor($outward * $along / double($band)))}]
      set sweep [expr {$step % 2 ? -$across : $across}]
      lappend keyed [list $flop $step $sweep]
    }
    foreach item [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

# halves along the longer side of the spread, in proportion to the chains that each half takes
proc location_groups {flops count} {
  if {$count <= 1} {
    return [list $flops]
  }
  set items {}
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [inst_centre $flop] x y
    lappend items [list $flop $x $y]
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lmap item [lsort -real -index $axis $items] {lindex $item 0}]
  set first [expr {$count / 2}]
  set cut [expr {round(double([llength $sorted]) * $first / $count)}]
  return [concat [location_groups [lrange $sorted 0 $cut-1] $first] \
    [location_groups [lrange $sorted $cut end] [expr {$count - $first}]]]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[[$iterm getInst] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

set units [$block getDbUnitsPerMicron]
set band [expr {round(2 * [[[lindex [$block getRows] 0] getSite] getHeight])}]
# a flop that a generated clock reaches belongs to that clock, not to its master
set domain_of {}
foreach {domain clock indices} $scan_chains {
  set generated [get_property [get_clocks $clock] is_generated]
  foreach cell [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
    set name [get_full_name $cell]
    if {![dict exists $domain_of $name] || $generated} {
      dict set domain_of $name $domain
    }
  }
}

foreach {domain clock indices} $scan_chains {
  set flops {}
  dict for {name flop_domain} $domain_of {
    set inst [$block findInst $name]
    if {$flop_domain eq $domain && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  if {[llength $flops] < [llength $indices]} {
    error "scan chains $indices: [llength $flops] scan flops on $clock"
  }

  foreach index $indices group [location_groups $flops [llength $indices]] {
    set in_bterm [$block findBTerm "scan_in\[$index\]"]
    set out_bterm [$block findBTerm "scan_out\[$index\]"]
    set port_box [$in_bterm getBBox]
    set chain [chain_order $group [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}] $band]

    set chain [end_off_synchronizer $chain]

    set previous [port_net $block "scan_in\[$index\]"]
    foreach flop $chain {
      [$flop findITerm SI] connect $previous
      set previous [output_net $block [$flop findITerm QN]]
    }

    # the scan output was tied off in the netlist
    set tied [$out_bterm getNet]
    if {$tied ne "NULL"} {
      $out_bterm disconnect
      if {[llength [$tied getBTerms]] == 0} {
        foreach iterm [$tied getITerms] {
          set driver [$iterm getInst]
          $iterm disconnect
          if {[string match TIE* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
          }
        }
        odb::dbNet_destroy $tied
      }
    }
    $out_bterm connect $previous
    puts "scan chain $index ($domain, $clock): [llength $chain] flops, ends on [[lindex $chain end] getName]"
  }
}
