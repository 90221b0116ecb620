# one mode at one corner, so that generated clocks keep that corner's latency
set corner $::env(CORNER)
set mode $::env(MODE)
set report_dir $::env(REPORT_DIR)
set platform_dir $::env(PLATFORM_DIR)
file mkdir $report_dir

# kit and macro views of the corner
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach vt {R L SL} {
    set libraries [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib*]]
    if {[llength $libraries] == 0} {
      error "no $group ${vt}VT Liberty at $corner"
    }
    read_liberty [lindex $libraries 0]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib

# both levels' final netlists, linked flat
# Names here keep clear of the constraints' own variables, since read_sdc runs at global scope.
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design olomao_mpf
set lane_instances [get_cells -filter {ref_name == olomao_lane} u_lane*]
if {[llength $lane_instances] != 8} {
  error "the top holds [llength $lane_instances] lane instances, not 8"
}

set_timing_derate -early 0.95
set_timing_derate -late 1.05
set ::clock_tree_built 1
# the mode's constraints, then what flat timing adds to them
foreach flat_sdc_file $::env(SDC) {
  read_sdc $flat_sdc_file
}

# A scan flop's Liberty has an unconditional D check beside the ones that hold only while SE is low, and
# the timer keeps it whatever the case analysis says. In shift mode scan_en holds every SE high, so the
# flop takes SI and its D input is never captured. The D checks of the scan flops are disabled in this
# mode, and the SI checks of the chains stay.
if {$mode eq "shift"} {
  set_disable_timing -from CLK -to D [get_lib_cells */SDFH*]
}

# The timer passes no clock edge through a clock gate whose test enable is a constant 1, although the gate
# is open, so in shift mode the registers behind the gates would have no clock. Their test enables are set
# to 0 here, which leaves each gate's functional enable unknown and lets the timer pass scan_clk through.
# The gates' checks on that functional enable are disabled with them, since the real gate ignores it.
if {$mode eq "shift"} {
  set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter {ref_name =~ ICG*}] -filter {lib_pin_name == SE}]
  set_disable_timing -from CLK -to ENA [get_lib_cells */ICG*]
}

# The cfg root mux keeps the consensus term of its two inputs, so in shift the timer still passes the
# divided clock through it, and scan_clk reaches every cfg register a second, later way through the
# core root and the divider's gate. The mux selects scan_clk alone, so the arcs from the divider's
# output are disabled in this mode.
set cfg_divider [get_cells -hierarchical -filter {ref_name =~ ICG*} u_clock_reset*]
if {[llength $cfg_divider] != 1} {
  error "u_clock_reset holds [llength $cfg_divider] clock gates where the cfg_clk divider has one"
}
set cfg_divider_out [get_pins -of_objects $cfg_divider -filter {direction == output}]
if {$mode eq "shift"} {
  foreach load [get_pins -of_objects [get_nets -of_objects $cfg_divider_out] -filter {direction == input}] {
    set_disable_timing -from [get_property $load lib_pin_name] -to Y [get_cells -of_objects $load]
  }
}

# parasitics of each level
read_spef $::env(TOP_SPEF)
foreach lane $lane_instances {
  read_spef -path [get_name $lane] $::env(LANE_SPEF)
}
report_parasitic_annotation > $report_dir/annotation.rpt

# worst slack, total negative slack and failing endpoints of each check
set summary [open $report_dir/summary.txt w]
foreach {check kind} {max setup min hold} {
  if {[llength [find_timing_paths -path_delay $check -group_path_count 1]] == 0} {
    error "no $kind paths in $mode at $corner"
  }
  puts $summary [format "%s %s %s wns %.2f tns %.2f failing %d" $mode $corner $kind \
    [sta::worst_slack -$check] [sta::total_negative_slack -$check] [sta::endpoint_violation_count $check]]
  report_checks -path_delay $check -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap} -digits 1 > $report_dir/$kind.rpt
}
close $summary

# registers behind a clock gate
# The divider's gate is the root of cfg_clk and stands outside every branch.
set branch_gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
set branch_gates [lsearch -all -inline -not -exact [lmap gate $branch_gates {get_full_name $gate}] [get_full_name $cfg_divider]]
set gated [dict create]
foreach cell [get_fanout -from [get_pins -of_objects [get_cells $branch_gates] -filter {direction == output}] -flat -only_cells] {
  dict set gated [get_full_name $cell] 1
}

# clock arrival, slew and branch at every register clock pin
# The table is written under another name first, so that a session cut short leaves no table behind.
set table [open $report_dir/clock_pins.tsv.part w]
foreach pin [all_registers -clock_pins -edge_triggered] {
  set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
  if {[llength $clocks] == 0} {
    set clocks -
  }
  set branch [expr {[dict exists $gated [get_full_name [get_cells -of_objects $pin]]] ? "gated" : "ungated"}]
  puts $table [join [list [get_full_name $pin] [join $clocks ,] [get_property $pin arrival_max_rise] \
    [get_property $pin arrival_min_rise] [get_property $pin slew_max_rise] $branch] "\t"]
}
close $table
file rename -force $report_dir/clock_pins.tsv.part $report_dir/clock_pins.tsv
report_clock_latency -digits 1 > $report_dir/clock_latency.rpt

# the worst hold path to the endpoints that each buffer of hold repair (named hold<n>) drives
# One search for every endpoint at once is far faster than one search through each of several thousand buffers.
set endpoints_of {}
set endpoints [dict create]
foreach cell [get_cells -hierarchical hold*] {
  set output [get_pins -of_objects $cell -filter {direction == output}]
  set reached [get_fanout -from $output -flat -endpoints_only]
  dict set endpoints_of [get_full_name $cell] [lmap pin $reached {get_full_name $pin}]
  foreach pin $reached {
    dict set endpoints [get_full_name $pin] $pin
  }
}
set worst {}
if {[dict size $endpoints] > 0} {
  set pins [dict values $endpoints]
  foreach path [find_timing_paths -path_delay min -to $pins -group_path_count [llength $pins] -endpoint_path_count 1] {
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    set endpoint [get_property $path endpoint]
    set end_ref port
    if {![catch {get_cells -of_objects $endpoint} end_cell] && [llength $end_cell] == 1} {
      set end_ref [get_property $end_cell ref_name]
    }
    dict set worst [get_full_name $endpoint] [list [get_property $path slack] \
      [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}] \
      [get_full_name $endpoint] $end_ref]
  }
}
set table [open $report_dir/hold_buffers.tsv w]
dict for {cell reached} $endpoints_of {
  set row [list - - - -]
  set least ""
  foreach endpoint $reached {
    if {[dict exists $worst $endpoint]} {
      lassign [dict get $worst $endpoint] slack start_name end_name end_name_full end_ref
      if {$least eq "" || $slack < $least} {
        set least $slack
        set row [list $start_name $end_name $end_name_full $end_ref]
      }
    }
  }
  set ref [get_property [get_cells $cell] ref_name]
  puts $table [join [concat [list $cell $ref] $row] "\t"]
}
close $table
puts "flat timing $mode $corner done"
