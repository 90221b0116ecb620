# scan_en reaches every scan flop: a buffer tree by location, each buffer near the centre of its loads
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $scan_enable_buffer]

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# halves along the longer side until each group has at most size loads
proc load_groups {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set index [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -real -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 $half-1] $size] [load_groups [lrange $sorted $half end] $size]]
}

set root [[$block findBTerm $scan_enable] getNet]
set level 0
while {[llength [$root getITerms]] > $scan_enable_cluster} {
  set loads {}
  foreach iterm [$root getITerms] {
    lappend loads [list $iterm {*}[iterm_centre $iterm]]
  }
  set group_index 0
  foreach group [load_groups $loads $scan_enable_cluster] {
    set name scan_enable_${level}_$group_index
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    set x 0
    set y 0
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
      set x [expr {$x + [lindex $load 1]}]
      set y [expr {$y + [lindex $load 2]}]
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    incr group_index
  }
  puts "scan enable tree: level $level, $group_index buffers"
  incr level
}
