# The tree builder makes a branch's balancing delay with a chain of its own clock buffers, each driving only
# the next one. A strong buffer there moves several times the charge of a delay cell of the same delay, and
# the free chains switch in every cycle.
proc chain_links {} {
  global clock_buffers
  set links {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $clock_buffers || [$inst isDoNotTouch]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [$output getBTerms]] > 0} {
      continue
    }
    set load_master [[[lindex $loads 0] getInst] getMaster]
    if {[$load_master getName] in $clock_buffers || [string match ICG* [$load_master getName]]} {
      lappend links [list $inst [lindex $loads 0]]
    }
  }
  return $links
}

# late arrival at the slow corner and early arrival at the fast one, where delay cells and buffers scale apart
proc link_arrivals {pin} {
  return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

proc arrival_error {pin aim} {
  set error 0.0
  foreach value [link_arrivals $pin] target $aim {
    set error [expr {max($error, abs($value - $target))}]
  }
  return $error
}

# Candidates come in order of their switching energy, and a link takes the first that lands within the
# tolerance at both corners. Links are taken from the root down, each against the arrivals at its load before
# any change, so that a link makes up for the error of the links above it.
proc lighten_balance_chains {candidates tolerance_ps} {
  set links {}
  foreach link [chain_links] {
    lassign $link inst load
    set load_pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    set start [lindex [link_arrivals [get_pins [$inst getName]/A]] 0]
    lappend links [list $start $inst $load_pin [link_arrivals $load_pin]]
  }

  set lightened 0
  set kept 0
  set worst 0.0
  foreach link [lsort -real -index 0 $links] {
    lassign $link start inst load_pin aim
    set original [$inst getMaster]
    set chosen $original
    foreach name $candidates {
      if {$name eq [$original getName]} {
        break
      }
      $inst swapMaster [[ord::get_db] findMaster $name]
      set error [arrival_error $load_pin $aim]
      if {$error <= $tolerance_ps} {
        set chosen [$inst getMaster]
        set worst [expr {max($worst, $error)}]
        break
      }
    }
    $inst swapMaster $chosen
    if {$chosen eq $original} {
      incr kept
    } else {
      incr lightened
    }
  }
  puts [format "balance chains: %d links lightened, %d keep their buffers, arrivals at their loads moved at most %.1f ps" \
    $lightened $kept $worst]
}
