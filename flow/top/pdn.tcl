add_global_connection -net $power_net -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# rails and M5 straps in the strip, a mesh from M6 to M9 over the whole die, supply pins on M9
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer $strap_layer -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
foreach {layer width spacing pitch offset} $mesh {
  add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers [list M2 $strap_layer]
add_pdn_connect -grid top -layers [list $strap_layer M6]
add_pdn_connect -grid top -layers {M7 M8}
foreach {lower upper pitch} $mesh_cut_pitch {
  add_pdn_connect -grid top -layers [list $lower $upper] -cut_pitch $pitch
}

# the lanes' M5 straps join the M6 straps that cross them
define_pdn_grid -name lanes -macro -cells $lane_master -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M5 M6}

# SRAMs: M5 and M6 straps across their M4 rails, joined to the M7 straps
define_pdn_grid -name srams -macro -cells $sram_master -voltage_domains CORE -halo [list $sram_grid_halo $sram_grid_halo $sram_grid_halo $sram_grid_halo]
add_pdn_stripe -grid srams -layer M5 -width $strap_width -spacing $strap_spacing -pitch $sram_strap_pitch -offset $sram_strap_offset
foreach {layer width spacing pitch offset} $sram_mesh {
  add_pdn_stripe -grid srams -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
foreach {lower upper pitch} $mesh_cut_pitch {
  if {$lower eq "M6"} {
    add_pdn_connect -grid srams -layers [list $lower $upper] -cut_pitch $pitch
  }
}

pdngen
