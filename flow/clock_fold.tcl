# The tree builder balances short branches against long ones with chains of buffers, one chain for each
# cluster of sinks, so that neighbouring clusters are fed by parallel chains that carry the same edge.
# Siblings whose loads are all clock buffers, and which stand within reach of each other, are merged into
# one, level by level from the root. Every sink keeps its number of buffers, so the delays change only by
# the merged loads and wires. The walk stops at clock gates, below which a branch stops in idle.
proc fold_parallel_branches {net reach fanout_limit} {
  global clock_buffers
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set folded 0

  # sibling buffers, and those of them that drive clock buffers only
  set siblings {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] getName] in $clock_buffers} {
      lappend siblings $inst
    }
  }
  set foldable {}
  foreach inst $siblings {
    set loads [clock_buffer_loads $inst]
    if {[llength $loads] > 0 && [llength $loads] == [llength [branch_loads $inst]]} {
      lappend foldable $inst
    }
  }

  # each buffer in turn keeps the nearest siblings within reach, while its fanout allows
  while {[llength $foldable] > 0} {
    set keeper [lindex $foldable 0]
    set foldable [lrange $foldable 1 end]
    lassign [$keeper getLocation] keeper_x keeper_y
    set fanout [llength [branch_loads $keeper]]
    set rest {}
    foreach inst $foldable {
      lassign [$inst getLocation] x y
      set distance [expr {double(abs($x - $keeper_x) + abs($y - $keeper_y)) / $units}]
      set loads [branch_loads $inst]
      if {$distance > $reach || $fanout + [llength $loads] > $fanout_limit} {
        lappend rest $inst
        continue
      }
      # the kept buffer takes the stronger of the two masters
      if {[lsearch -exact $clock_buffers [[$inst getMaster] getName]] > [lsearch -exact $clock_buffers [[$keeper getMaster] getName]]} {
        $keeper swapMaster [$inst getMaster]
      }
      set output [[$keeper findITerm Y] getNet]
      set old_output [[$inst findITerm Y] getNet]
      foreach load $loads {
        $load disconnect
        $load connect $output
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $old_output
      incr fanout [llength $loads]
      incr folded
    }
    set foldable $rest
  }

  # then the level below
  foreach inst [clock_buffer_loads_of_net $net] {
    incr folded [fold_parallel_branches [[$inst findITerm Y] getNet] $reach $fanout_limit]
  }
  return $folded
}

proc branch_loads {inst} {
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc clock_buffer_loads {inst} {
  global clock_buffers
  set loads {}
  foreach iterm [branch_loads $inst] {
    if {[[[$iterm getInst] getMaster] getName] in $clock_buffers} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc clock_buffer_loads_of_net {net} {
  global clock_buffers
  set insts {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] in $clock_buffers} {
      lappend insts [$iterm getInst]
    }
  }
  return $insts
}

# Free registers that the tree reaches through leaves of a few registers each, every leaf with its own
# balance chain, move to the nearest larger leaf within reach. Emptied leaves and the chains above them
# are removed, so that fewer chains run in every cycle.
proc merge_free_leaves {net reach fanout_limit} {
  global clock_buffers
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set leaves [lsort -command compare_fanout [free_leaves $net]]
  set removed 0
  set kept {}
  foreach leaf $leaves {
    if {[lsearch -exact $kept $leaf] < 0} {
      set keeper ""
      set best 1e9
      foreach candidate $kept {
        set fanout [llength [branch_loads $candidate]]
        if {$fanout + [llength [branch_loads $leaf]] > $fanout_limit} {
          continue
        }
        lassign [$candidate getLocation] keeper_x keeper_y
        set farthest 0.0
        foreach load [branch_loads $leaf] {
          lassign [[$load getInst] getLocation] x y
          set farthest [expr {max($farthest, double(abs($x - $keeper_x) + abs($y - $keeper_y)) / $units)}]
        }
        if {$farthest <= $reach && $farthest < $best} {
          set keeper $candidate
          set best $farthest
        }
      }
      if {$keeper eq ""} {
        lappend kept $leaf
        continue
      }
      set output [[$keeper findITerm Y] getNet]
      foreach load [branch_loads $leaf] {
        $load disconnect
        $load connect $output
      }
      set fanout [llength [branch_loads $keeper]]
      set strength [expr {$fanout > 16 ? 2 : ($fanout > 8 ? 1 : 0)}]
      if {[lsearch -exact $clock_buffers [[$keeper getMaster] getName]] < $strength} {
        $keeper swapMaster [[ord::get_db] findMaster [lindex $clock_buffers $strength]]
      }
      incr removed [remove_empty_branch $leaf]
    }
  }
  return $removed
}

# a buffer whose output drives nothing goes, and so does each buffer above it that is left without loads
proc remove_empty_branch {inst} {
  global clock_buffers
  set removed 0
  while {[llength [branch_loads $inst]] == 0} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    set driver [$input getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $clock_buffers} {
      break
    }
    set inst [$driver getInst]
  }
  return $removed
}

# buffers of the free part of a tree whose loads are registers only
proc free_leaves {net} {
  global clock_buffers
  set leaves {}
  foreach inst [clock_buffer_loads_of_net $net] {
    set loads [branch_loads $inst]
    set registers 0
    foreach load $loads {
      if {[regexp {^(DFF|SDF)} [[[$load getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers > 0 && $registers == [llength $loads]} {
      lappend leaves $inst
    } else {
      lappend leaves {*}[free_leaves [[$inst findITerm Y] getNet]]
    }
  }
  return $leaves
}

proc compare_fanout {first second} {
  return [expr {[llength [branch_loads $second]] - [llength [branch_loads $first]]}]
}
