source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/settings/top.tcl
source $::env(OUTLINE)

read_kit_lef
read_lef $::env(LANE_LEF)
read_kit_liberty
read_liberty $::env(LANE_LIB)
read_verilog $::env(NETLIST)
link_design $design

# outline: the row of lanes with its channels sets the length of the strip above it
set db [ord::get_db]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set lane [$db findMaster $lane_master]
set lane_width [expr {[$lane getWidth] / double($units)}]
set lane_height [expr {[$lane getHeight] / double($units)}]
set lane_count [llength [get_cells -filter "ref_name == $lane_master"]]
foreach library [$db getLibs] {
  set row_site [$library findSite $site]
  if {$row_site ne "NULL"} {
    break
  }
}
set row_height [expr {[$row_site getHeight] / double($units)}]
set port_band [expr {$port_band_rows * $row_height}]
set lane_offset [expr {$port_band + $macro_halo}]
set core_width [expr {$lane_count * $lane_width + ($lane_count - 1) * $lane_channel}]
set core_height [expr {$lane_offset + $lane_height + $macro_halo + $strip_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
if {abs($core_width - $strip_length) > 0.001} {
  error "the lanes span $core_width um, the strip was planned at $strip_length um"
}
puts [format "top outline %.3f x %.3f um, %d lanes of %.3f x %.3f um, strip %.3f x %.3f um, port rows %.3f um" \
  $die_width $die_height $lane_count $lane_width $lane_height $core_width $strip_height $port_band]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# macros
write_facts $stage_dir/facts.txt
exec $python $flow_dir/top/macros.py --facts $stage_dir/facts.txt --settings $flow_dir/settings/top.tcl \
  --lane-offset $lane_offset --output $stage_dir/macros.tcl >@ stdout
source $stage_dir/macros.tcl

# taps, with rows cut around the macros
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source $flow_dir/scan_swap.tcl
source $flow_dir/top/pdn.tcl

# pins
write_facts $stage_dir/facts.txt
exec $python $flow_dir/top/pins.py --facts $stage_dir/facts.txt --settings $flow_dir/settings/top.tcl \
  --strip-height $strip_height --output $stage_dir/pins.tcl >@ stdout
source $stage_dir/pins.tcl

# starting utilization over the rows left beside the macros
set row_area 0.0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $units / $units}]
}
puts [format "top cells %.1f um2 with scan flops over %.1f um2 of rows: utilization %.3f" \
  [scan_cell_area] $row_area [expr {[scan_cell_area] / $row_area}]]

write_stage $design
