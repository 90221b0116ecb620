source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/settings/top.tcl
source $flow_dir/corners.tcl
source $flow_dir/top/corners.tcl

# The placed design is read from its DEF, so that the frame RAM takes the run-time copy of its abstract.
read_top_liberty
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $threshold_voltages {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(SRAM_LEF)
read_lef $::env(LANE_VIEWS)/olomao_lane.lef
read_def $::env(INPUT_DEF)

# the DEF carries no supply rules, which the cells added from here on need
add_global_connection -net $power_net -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern {^VSS$} -ground

read_func_timing $::env(SDC)
set_upper_layer_resistance
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
foreach vt $repair_excluded_vt {
  set_dont_use *_ASAP7_75t_$vt
}
set_max_fanout $max_fanout [current_design]
# every port keeps one buffer of its own through the repairs, which sign-off asks for
set_opt_config -keep_port_buffers 1

# An empty list would make remove_buffers strip every buffer of the design.
proc remove_port_buffers {pattern} {
  set buffers {}
  foreach port [get_ports $pattern] {
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[string match BUF* [get_property $cell ref_name]]} {
        lappend buffers [get_full_name $cell]
      }
    }
  }
  if {[llength $buffers] == 0} {
    error "no buffers on the ports $pattern"
  }
  remove_buffers {*}$buffers
}

# port buffers
# The receive ports' buffers land in the rows between the south edge and the lanes.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Ports held by case analysis in the functional mode switch in shift, so they get their buffers by hand and keep them.
# Their names leave out the bus brackets, which parasitic files would read as bits of a bus.
foreach port [get_ports {scan_in* test_mode scan_clk}] {
  set name [string map {[ _ ] {}} [get_full_name $port]]
  set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects $port] \
    -buffer_name ${name}_buffer -net_name ${name}_buffered]
  set_dont_touch $buffer
}
detailed_placement

# The SRAMs leave the core net while the tree is built, or the builder puts them on a macro
# tree of their own, far ahead of the registers that drive their inputs.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  foreach name {wclk rclk} {
    set iterm [$inst findITerm $name]
    lappend sram_clock_pins $iterm [[$iterm getNet] getName]
    $iterm disconnect
  }
}

# The root muxes, the cfg_clk gate and its toggle move next to the core_clk pin at the north
# edge, so that the tree starts there and not at the muxes' place among their west-edge controls.
set cfg_gate [$block findInst u_clock_reset.u_cfg_gate.u_cell]
set core_root [[$cfg_gate findITerm CLK] getNet]
set core_mux [[$core_root getFirstOutput] getInst]
set cfg_mux [[[$cfg_gate findITerm GCLK] getNet] getITerms]
set root_cells [list $core_mux $cfg_gate]
foreach iterm $cfg_mux {
  if {[$iterm isInputSignal]} {
    lappend root_cells [$iterm getInst]
  }
}
lappend root_cells [$block findInst {u_clock_reset.toggle$_DFF_PP0_}]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set x [expr {[$pin_box xMin] - 2 * $units}]
set y [expr {[$pin_box yMin] - 4 * $units}]
foreach inst $root_cells {
  $inst setLocation $x $y
  set x [expr {$x + [[$inst getMaster] getWidth] + $units / 2}]
}

# The lanes' cfg gate heads their cfg trunk, so it moves above the middle of the row of their cfg_clk pins,
# and the tree builder grows the trunk below it.
set lane_cfg_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master} {
    lappend lane_cfg_pins [$inst findITerm cfg_clk]
  }
}
set lane_cfg_drivers [lsort -unique [lmap iterm $lane_cfg_pins {
  set driver [[$iterm getNet] getFirstOutput]
  expr {$driver eq "NULL" ? "none" : [[$driver getInst] getName]}
}]]
set lane_cfg_gate [$block findInst [lindex $lane_cfg_drivers 0]]
if {[llength $lane_cfg_drivers] != 1 || $lane_cfg_gate eq "NULL" || ![string match ICG* [[$lane_cfg_gate getMaster] getName]]} {
  error "the lanes' cfg_clk pins hang on [join $lane_cfg_drivers {, }], not on one clock gate"
}
set x 0
set y 0
foreach iterm $lane_cfg_pins {
  set box [$iterm getBBox]
  incr x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {max($y, [$box yMax])}]
}
set x [expr {$x / [llength $lane_cfg_pins] - [[$lane_cfg_gate getMaster] getWidth] / 2}]
set y [expr {$y + round($lane_cfg_gate_offset * $units)}]
$lane_cfg_gate setLocation $x $y
detailed_placement

# clock tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size -apply_ndr none
report_cts -out_file $stage_dir/cts.rpt

# fewer balance chains on the free part of the core tree, which runs in idle
source $flow_dir/clock_fold.tcl
set core_tree [[$cfg_gate findITerm CLK] getNet]
set merged [merge_free_leaves $core_tree $free_leaf_reach $max_fanout]
set folded [fold_parallel_branches $core_tree $fold_reach $fold_fanout]
puts "core tree: $merged buffers removed with merged free leaves, $folded parallel buffers folded"

# the receive clocks reach only their lane's pin, which holds its own tree
remove_port_buffers rx*_clk

# cfg_rst_n also drives the enable of the lanes' cfg gate, and it came out of this stage without a port
# buffer, so it takes one by hand as well and keeps it. It goes in once the tree stands, since a cell
# moved ahead of the tree builder gave it a tree 35 ps longer.
set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets cfg_rst_n] -buffer_name cfg_rst_n_buffer -net_name cfg_rst_n_buffered]
set_dont_touch $buffer
detailed_placement
estimate_parasitics -placement

# The tree brings the core_clk pins of the lanes nearest its root some 20 ps ahead of the others, and the
# routed layout twice that, which opens the skew across the hierarchy in both modes. Delay cells beside each
# early pin bring it to the latest lane's arrival at the slow corner, each kept only while it brings the pin nearer.
set lane_core_pins {}
foreach cell [get_cells -filter "ref_name == $lane_master" u_lane*] {
  lappend lane_core_pins [get_pins [get_full_name $cell]/core_clk]
}
set lane_core_aim [tcl::mathfunc::max {*}[lmap pin $lane_core_pins {get_property $pin arrival_max_rise}]]

# Delay cells go in one at a time ahead of the load pins, and each stays only while the measured arrival comes
# nearer the aim. Cells named in guard lose their dont_touch while a cell goes in ahead of them. With a label,
# reaching the limit is an error. Returns the count of cells kept and the last arrival.
proc add_delay_cells {cell_type load_pins location prefix limit measure aim {keep 1} {guard {}} {label ""}} {
  set arrival [{*}$measure]
  set delays 0
  while {true} {
    if {$delays == $limit} {
      if {$label ne ""} {
        error [format "%s: %.1f ps short of its aim after %d delay cells" $label [expr {$aim - $arrival}] $delays]
      }
      break
    }
    set name $prefix$delays
    foreach cell $guard {
      unset_dont_touch [get_cells $cell]
    }
    set cell [insert_buffer -buffer_cell $cell_type -net [get_nets -of_objects [lindex $load_pins 0]] -load_pins $load_pins \
      -location $location -buffer_name $name -net_name $name]
    estimate_parasitics -placement
    set next [{*}$measure]
    if {abs($aim - $next) >= abs($aim - $arrival)} {
      remove_buffers [get_full_name $cell]
      foreach kept $guard {
        set_dont_touch [get_cells $kept]
      }
      estimate_parasitics -placement
      break
    }
    if {$keep} {
      set_dont_touch $cell
    }
    foreach kept $guard {
      set_dont_touch [get_cells $kept]
    }
    set arrival $next
    incr delays
  }
  return [list $delays $arrival]
}

foreach pin $lane_core_pins {
  set lane [get_full_name [get_cells -of_objects $pin]]
  set box [[[$block findInst $lane] findITerm core_clk] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {[$box yMax] / double($units) + $lane_clock_delay_offset}]]
  lassign [add_delay_cells $lane_clock_delay_cell [list $pin] $location ${lane}_core_clk_delay $lane_clock_delay_limit \
    [list get_property $pin arrival_max_rise] $lane_core_aim] delays arrival
  puts [format "lane clock %s: %d delay cells, core_clk pin at %.1f ps for %.1f ps (slow corner)" $lane $delays $arrival $lane_core_aim]
}
detailed_placement
estimate_parasitics -placement

# SRAM clock pins join the core tree at the net nearest the aimed arrival within reach
set core_arrivals {}
foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_register_clock"] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend core_arrivals [get_property $pin arrival_max_rise]
  }
}
set core_mean [expr {[tcl::mathop::+ {*}$core_arrivals] / [llength $core_arrivals]}]
set sram_target [expr {$core_mean - $sram_clock_lead}]
# An SRAM's taps are the nets of its slice's gated branch ahead of any stage gate: the net that it
# left, below the slice's root gate, and the tree's buffers under that net.
proc branch_taps {start} {
  global clock_buffers
  set root_gate [[$start getFirstOutput] getInst]
  set pin [get_pins -of_objects [get_cells [$root_gate getName]] -filter "direction == output"]
  set taps [list [list $start {*}[$root_gate getLocation] [get_property $pin arrival_max_rise]]]
  set nets [list $start]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] getName] ni $clock_buffers} {
          continue
        }
        set output [[$inst findITerm Y] getNet]
        set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
        lappend taps [list $output {*}[$inst getLocation] [get_property $pin arrival_max_rise]]
        lappend next $output
      }
    }
    set nets $next
  }
  return $taps
}
# Each SRAM gets a buffer of its own beside its clock pins, since the two pins (25 fF each) and their wire
# would slow a branch of the tree and every register on it. Each tap of the branch is tried with
# the buffer in place, and the one that brings the pins latest without passing the aim is kept; delay cells
# ahead of the buffer then bring the pins nearer the aim, each kept only while it does.
proc place_sram_buffer {inst write_clock read_clock tap} {
  global units sram_clock_reach sram_clock_buffer sram_clock_buffer_offset sram_clock_repeater
  lassign $tap net tap_x tap_y
  set box [$write_clock getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [expr {double(abs($tap_x - $x) + abs($tap_y - $y)) / $units}]
  set outside [expr {$x - [[$inst getBBox] xMin] < [[$inst getBBox] xMax] - $x ? -$sram_clock_buffer_offset : $sram_clock_buffer_offset}]
  set location [list [expr {double($x) / $units + $outside}] [expr {double($y) / $units}]]
  $write_clock connect $net
  $read_clock connect $net
  set name [string map {. _} [$inst getName]]_clock
  set buffer [insert_buffer -buffer_cell $sram_clock_buffer -net [get_nets [$net getName]] \
    -load_pins [list [get_pins [$inst getName]/wclk] [get_pins [$inst getName]/rclk]] \
    -location $location -buffer_name ${name}_buffer -net_name $name]
  set cells [list $buffer]
  # a tap beyond reach drives the wire to the SRAM through a strong buffer of its own
  if {$distance > $sram_clock_reach} {
    set location [list [expr {double($tap_x) / $units}] [expr {double($tap_y) / $units}]]
    set buffer [insert_buffer -buffer_cell $sram_clock_repeater -net [get_nets [$net getName]] \
      -load_pins [get_pins [get_full_name $buffer]/A] -location $location -buffer_name ${name}_repeater -net_name ${name}_wire]
    lappend cells $buffer
  }
  estimate_parasitics -placement
  return [list $cells $location $distance [get_property [get_pins [$inst getName]/wclk] arrival_max_rise]]
}

estimate_parasitics -placement
foreach {write_clock net_name read_clock net_name} $sram_clock_pins {
  set inst [$write_clock getInst]
  set best ""
  set best_arrival -1e9
  set earliest ""
  set earliest_arrival 1e9
  # the gate's own net is left out, since its cell is weak and a load there slows the whole branch
  foreach tap [lrange [branch_taps [$block findNet $net_name]] 1 end] {
    lassign [place_sram_buffer $inst $write_clock $read_clock $tap] cells location distance arrival
    remove_buffers {*}[lmap cell $cells {get_full_name $cell}]
    $write_clock disconnect
    $read_clock disconnect
    if {$arrival <= $sram_target + $sram_clock_tolerance && $arrival > $best_arrival} {
      set best $tap
      set best_arrival $arrival
    }
    if {$arrival < $earliest_arrival} {
      set earliest $tap
      set earliest_arrival $arrival
    }
  }
  if {$best eq ""} {
    set best $earliest
  }
  lassign [place_sram_buffer $inst $write_clock $read_clock $best] cells location distance pin_arrival
  set buffer [lindex $cells end]
  set name [string map {. _} [$inst getName]]_clock
  # no dont_touch on the SRAMs' delay cells
  lassign [add_delay_cells $sram_clock_delay_cell [list [get_pins [get_full_name $buffer]/A]] $location ${name}_delay \
    $sram_clock_delay_limit [list get_property [get_pins [$inst getName]/wclk] arrival_max_rise] $sram_target 0] delays pin_arrival
  puts [format "sram clock %s on %s, %.1f um away, %d delay cells: pins at %.1f ps for %.1f ps" \
    [$inst getName] [[lindex $best 0] getName] $distance $delays $pin_arrival $sram_target]
}
puts [format "core registers: mean clock arrival %.1f ps at the slow corner" $core_mean]

# the lanes' cfg registers follow their pins by the cfg tree that the lane's slow view states
set lane_cfg_tree [clock_tree_latency $::env(LANE_VIEWS)/olomao_lane_slow.lib cfg_clk]
set lane_cfg_arrivals [lmap iterm $lane_cfg_pins {
  expr {[get_property [get_pins [[$iterm getInst] getName]/cfg_clk] arrival_max_rise] + $lane_cfg_tree}
}]
set cfg_arrivals {}
foreach pin [get_pins -of_objects [all_registers -clock cfg_clk -edge_triggered] -filter "is_register_clock"] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master ne $lane_master && ![string match ICG* $master]} {
    lappend cfg_arrivals [get_property $pin arrival_max_rise]
  }
}
lassign [$lane_cfg_gate getLocation] x y
puts [format "lane cfg gate %s at %.1f, %.1f um, clock pin at %.1f ps; lanes' cfg registers %.1f to %.1f ps, the top's %d from %.1f to %.1f ps (slow corner)" \
  [$lane_cfg_gate getName] [expr {double($x) / $units}] [expr {double($y) / $units}] \
  [get_property [get_pins [$lane_cfg_gate getName]/CLK] arrival_max_rise] \
  [tcl::mathfunc::min {*}$lane_cfg_arrivals] [tcl::mathfunc::max {*}$lane_cfg_arrivals] \
  [llength $cfg_arrivals] [tcl::mathfunc::min {*}$cfg_arrivals] [tcl::mathfunc::max {*}$cfg_arrivals]]

# scan chains along the tree
source $flow_dir/scan_order.tcl

# nets of scan_clk from its port through its buffers and delay cells, up to the root muxes and the lanes
proc scan_clock_nets {} {
  set nets [list [[[ord::get_db_block] findBTerm scan_clk] getNet]]
  set found {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# scan_clk reaches each lane's pin through a buffer of its own above the pin, which is balanced below
set scan_clock_net [get_nets scan_clk_buffered]
set lane_scan_buffers {}
foreach lane [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $lane_master" u_lane*] {get_full_name $cell}]] {
  set pin_box [[[$block findInst $lane] findITerm scan_clk] getBBox]
  set buffer [insert_buffer -buffer_cell $port_buffer -net $scan_clock_net -load_pins [get_pins $lane/scan_clk] \
    -location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $units}] [expr {[$pin_box yMax] / double($units) + $scan_clock_buffer_offset}]] \
    -buffer_name ${lane}_scan_clk_buffer -net_name ${lane}_scan_clk]
  set_dont_touch $buffer
  lappend lane_scan_buffers $lane [$block findInst [get_full_name $buffer]]
}

# The port's buffer alone drove the row of lane buffers over some 190 um of wire, and the far lanes' pins came
# over 100 ps after the near ones, too late for their aim below. A strong buffer above the middle of the row
# drives them instead.
set row_x 0.0
set row_y 0.0
set lane_buffer_inputs {}
foreach {lane buffer} $lane_scan_buffers {
  set pin_box [[[$block findInst $lane] findITerm scan_clk] getBBox]
  set row_x [expr {$row_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $units}]
  set row_y [expr {max($row_y, [$pin_box yMax] / double($units))}]
  lappend lane_buffer_inputs [get_pins [$buffer getName]/A]
  unset_dont_touch [get_cells [$buffer getName]]
}
set row_x [expr {$row_x / ([llength $lane_scan_buffers] / 2)}]
set repeater [insert_buffer -buffer_cell $scan_clock_repeater -net $scan_clock_net -load_pins $lane_buffer_inputs \
  -location [list $row_x [expr {$row_y + $scan_clock_repeater_offset}]] -buffer_name lane_scan_clk_repeater -net_name lane_scan_clk]
set_dont_touch $repeater
foreach {lane buffer} $lane_scan_buffers {
  set_dont_touch [get_cells [$buffer getName]]
}
detailed_placement

# shift mode is timed beside the functional one once the tree stands, since it defines its clocks on the same pins
set ::clock_tree_built 1
read_top_modes $::env(SDC) $::env(SHIFT_SDC)

estimate_parasitics -placement

# delay cells in the balance chains, which switch in idle
source $flow_dir/clock_chains.tcl
lighten_balance_chains $clock_chain_cells $clock_chain_tolerance
estimate_parasitics -placement
report_clock_latency -digits 1 > $stage_dir/latency_tree.rpt

repair_after_tree $stage_dir

# In shift mode a lane's receive registers take scan_clk through its scan_clk pin and its rx tree, and
# its other registers through the top's core tree, its core_clk pin and its core tree. Delay cells ahead
# of each lane's scan_clk buffer bring the first to the second at the slow corner, with the difference
# of the lane's two trees from its slow timing view, so that no lane's rx chain is clocked early against
# the block's registers, whose mean arrival the scan outputs hold against. The view gives the rx tree
# from the rx_clk pin, which reaches the lane's rx mux through two tree buffers where the scan_clk pin has
# one, 56 ps longer at the slow corner. The rx registers therefore come out 40 to 65 ps ahead of the
# core registers in shift on the routed layout, which the skew limit allows.
set lane_view $::env(LANE_VIEWS)/olomao_lane_slow.lib
set tree_difference [expr {[clock_tree_latency $lane_view rx_clk] - [clock_tree_latency $lane_view core_clk]}]
foreach {lane buffer} $lane_scan_buffers {
  set aim [expr {[scene_arrival shift_$slow_corner $lane/core_clk scan_clk] - $tree_difference}]
  set location [lmap value [$buffer getLocation] {expr {double($value) / $units}}]
  lassign [add_delay_cells $scan_clock_delay_cell [list [get_pins [$buffer getName]/A]] $location ${lane}_scan_clk_delay \
    $scan_clock_delay_limit [list scene_arrival shift_$slow_corner $lane/scan_clk scan_clk] $aim 1 [list [$buffer getName]] \
    "scan clock of $lane"] delays arrival
  puts [format "scan clock %s: %d delay cells, pin at %.1f ps for %.1f ps, core_clk pin at %.1f ps (shift, slow corner)" \
    $lane $delays $arrival $aim [scene_arrival shift_$slow_corner $lane/core_clk scan_clk]]
}

# In shift mode the cfg root mux passes scan_clk from its test inputs, which skip the core trunk and the
# divider's gate that its functional input comes through, about 100 ps at the slow corner. Delay cells ahead
# of the test inputs bring them to the functional input's arrival, so that the cfg registers of both levels
# are not clocked early against the core registers in shift.
set scan_clock_nets [scan_clock_nets]
foreach iterm [[[$cfg_gate findITerm GCLK] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set cfg_mux [$iterm getInst]
    set functional_pin [$cfg_mux getName]/[[$iterm getMTerm] getName]
  }
}
set test_pins {}
foreach iterm [$cfg_mux getITerms] {
  if {[$iterm isInputSignal] && [lsearch -exact $scan_clock_nets [$iterm getNet]] >= 0} {
    lappend test_pins [get_pins [$cfg_mux getName]/[[$iterm getMTerm] getName]]
  }
}
if {[llength $test_pins] == 0} {
  error "no scan_clk input on the cfg root mux [$cfg_mux getName]"
}
set aim [scene_arrival shift_$slow_corner $functional_pin scan_clk]
set location [lmap value [$cfg_mux getLocation] {expr {double($value) / $units}}]
# The first cell takes the slow slew of the long scan net and adds far more than the ones after it, so the
# cells are tried one at a time.
lassign [add_delay_cells $scan_clock_delay_cell $test_pins $location cfg_mux_scan_clk_delay $scan_clock_delay_limit \
  [list scene_arrival shift_$slow_corner [get_full_name [lindex $test_pins 0]] scan_clk] $aim 1 {} "cfg root mux scan_clk"] delays arrival
puts [format "scan clock cfg root mux: %d delay cells, test input at %.1f ps for %.1f ps at the functional input (shift, slow corner)" \
  $delays $arrival $aim]

# the lanes' cfg pins take scan_clk from the cfg root through their gate, which scan_en holds open
set lane_cfg_shift {}
set lane_core_shift {}
foreach iterm $lane_cfg_pins {
  set lane [[$iterm getInst] getName]
  lappend lane_cfg_shift [scene_arrival shift_$slow_corner $lane/cfg_clk scan_clk]
  lappend lane_core_shift [scene_arrival shift_$slow_corner $lane/core_clk scan_clk]
}
puts [format "scan clock lanes' cfg pins: %.1f to %.1f ps, their core_clk pins %.1f to %.1f ps, the lane's trees %.1f and %.1f ps (shift, slow corner)" \
  [tcl::mathfunc::min {*}$lane_cfg_shift] [tcl::mathfunc::max {*}$lane_cfg_shift] \
  [tcl::mathfunc::min {*}$lane_core_shift] [tcl::mathfunc::max {*}$lane_core_shift] \
  $lane_cfg_tree [clock_tree_latency $lane_view core_clk]]

# scan_clk is no clock in the functional mode, where the repairs of the routing stage would buffer its
# nets as data and undo the balance above: its nets and buffers up to the root muxes and the lanes are kept
set kept 0
foreach net [scan_clock_nets] {
  set_dont_touch [get_nets [$net getName]]
  incr kept
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
}
puts "scan clock: $kept nets kept from the port to the root muxes and the lanes"
detailed_placement
report_design_area
global_connect
check_placement

write_stage $design
