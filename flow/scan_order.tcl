# Once the clock tree stands, each of the level's chains is ordered along it. A scan path has no logic,
# so its hold slack is about the flop's clock-to-output less the skew and the on-chip variation of the
# clock branches that launch and capture do not share. Chains stitched by location alone put consecutive
# flops on branches that part near the root, and hold repair then pads thousands of such paths. Here the
# flops of a chain are taken net by net in the tree's own order, so that consecutive flops share a leaf
# or a near branch, and at each branch point the later branches go first, so that capture clocks no
# later than launch. Every chain keeps the flops that placement gave it.
set block [ord::get_db_block]

# drivers of a clock net from the root down: buffers, inverters and clock gates, up to the root mux
proc clock_branch {net} {
  global branch_of_net
  if {[dict exists $branch_of_net $net]} {
    return [dict get $branch_of_net $net]
  }
  set branch {}
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input ""
    if {[string match ICG* $master]} {
      set input CLK
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set input A
    }
    if {$input ne "" && [[$inst findITerm $input] getNet] ne "NULL"} {
      set branch [clock_branch [[$inst findITerm $input] getNet]]
    }
    lappend branch [$inst getName]
  }
  dict set branch_of_net $net $branch
  return $branch
}

# the load of a net that leads on to the next scan input or to a scan output, through buffers:
# {hop target kind}, where hop is the load on this net
proc chain_next {net {depth 0}} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      return [list $bterm $bterm port]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return [list $iterm $iterm flop]
    }
  }
  if {$depth < 8} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          set found [chain_next $output [expr {$depth + 1}]]
          if {$found ne ""} {
            return [lreplace $found 0 0 $iterm]
          }
        }
      }
    }
  }
  return ""
}

proc input_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Items are {inst x y branch arrival}. At each branch point the groups go latest first; among those
# within the window of the latest, the nearest to the cursor goes first. The chain is built backwards
# from its scan output with the arrivals negated, since the scan output is timed in the functional
# mode and the scan input is not.
proc tree_order {items depth cursor_name} {
  global scan_order_window
  upvar $cursor_name cursor
  set groups [dict create]
  foreach item $items {
    set branch [lindex $item 3]
    set key [expr {$depth < [llength $branch] ? [lindex $branch $depth] : "here"}]
    dict lappend groups $key $item
  }
  set order {}
  while {[dict size $groups] > 0} {
    set summary {}
    dict for {key members} $groups {
      set x 0.0
      set y 0.0
      set arrival 0.0
      foreach item $members {
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
        set arrival [expr {$arrival + [lindex $item 4]}]
      }
      set count [llength $members]
      lappend summary [list $key [expr {$x / $count}] [expr {$y / $count}] [expr {$arrival / $count}]]
    }
    set latest [tcl::mathfunc::max {*}[lmap group $summary {lindex $group 3}]]
    set best ""
    set best_distance Inf
    foreach group $summary {
      lassign $group key x y arrival
      set distance [expr {abs($x - [lindex $cursor 0]) + abs($y - [lindex $cursor 1])}]
      if {$arrival >= $latest - $scan_order_window && $distance < $best_distance} {
        set best $key
        set best_distance $distance
      }
    }
    set members [dict get $groups $best]
    dict unset groups $best
    if {$best ne "here"} {
      lappend order {*}[tree_order $members [expr {$depth + 1}] cursor]
      continue
    }

    # flops of one net, nearest first
    while {[llength $members] > 0} {
      set nearest 0
      set nearest_distance Inf
      for {set index 0} {$index < [llength $members]} {incr index} {
        lassign [lindex $members $index] flop x y
        set distance [expr {abs($x - [lindex $cursor 0]) + abs($y - [lindex $cursor 1])}]
        if {$distance < $nearest_distance} {
          set nearest $index
          set nearest_distance $distance
        }
      }
      set item [lindex $members $nearest]
      set members [lreplace $members $nearest $nearest]
      lappend order [lindex $item 0]
      set cursor [lrange $item 1 2]
    }
  }
  return $order
}

set branch_of_net [dict create]
foreach {domain clock indices} $scan_chains {
  foreach index $indices {
    # the chain as placement stitched it
    set in_bterm [$block findBTerm "scan_in\[$index\]"]
    set net [$in_bterm getNet]
    set members {}
    set inputs {}
    while 1 {
      set found [chain_next $net]
      if {$found eq ""} {
        error "scan chain $index is broken at net [$net getName]"
      }
      lassign $found hop target kind
      if {$kind eq "port"} {
        break
      }
      set flop [$target getInst]
      lappend members $flop
      lappend inputs $target [$target getNet]
      set net [[$flop findITerm QN] getNet]
    }
    set head_net [lindex $inputs 1]
    set tail_net $net

    # flops with their place, clock branch and arrival
    set items {}
    foreach flop $members {
      set box [$flop getBBox]
      set clock_net [[$flop findITerm CLK] getNet]
      set arrival [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]
      lappend items [list $flop [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [clock_branch $clock_net] [expr {-$arrival}]]
    }
    set port_box [[$block findBTerm "scan_out\[$index\]"] getBBox]
    set cursor [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
    set chain [lreverse [tree_order $items 0 cursor]]

    set chain [end_off_synchronizer $chain]

    # stitch again: the scan inputs in the new order, then the scan output from the new last flop
    set old_nets {}
    foreach {iterm old_net} $inputs {
      $iterm disconnect
      lappend old_nets $old_net
    }
    set previous $head_net
    foreach flop $chain {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    # The old last flop's output may also feed functional logic through the same buffer, so only the part
    # of the path that serves the scan output alone moves to the new last flop.
    if {$previous ne $tail_net} {
      set load [$block findBTerm "scan_out\[$index\]"]
      set net [$load getNet]
      while {[input_loads $net] == 1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
          break
        }
        set load [[$driver getInst] findITerm A]
        set net [$load getNet]
      }
      $load disconnect
      $load connect $previous
    }

    # buffers that only served the old order are left without loads
    set removed 0
    foreach old_net $old_nets {
      while {$old_net ne "NULL" && [input_loads $old_net] == 0} {
        set driver [$old_net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]] || [[$driver getInst] isDoNotTouch]} {
          break
        }
        set buffer [$driver getInst]
        set input_net [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $old_net
        incr removed
        set old_net $input_net
      }
    }

    # leaf nets passed and steps between nets
    set leaves 0
    set previous_net ""
    foreach flop $chain {
      set clock_net [[$flop findITerm CLK] getNet]
      if {$clock_net ne $previous_net} {
        incr leaves
      }
      set previous_net $clock_net
    }
    puts "scan order: chain $index ($domain), [llength $chain] flops over $leaves runs of one clock net, $removed buffers removed"
  }
}
