# the lane's own view of each corner, and the SRAM's typical view under a library name of each corner
set lane_view_of {SS slow TT typical FF fast}

proc read_top_liberty {} {
  global timing_corners platform_dir stage_dir lane_view_of sram_master
  read_corner_liberty $timing_corners
  set source [open $platform_dir/lib/NLDM/$sram_master.lib]
  set text [read $source]
  close $source
  foreach corner $timing_corners {
    set copy $stage_dir/${sram_master}_$corner.lib
    set file [open $copy w]
    puts -nonewline $file [regsub "library\\s*\\(\\s*$sram_master\\s*\\)" $text "library(${sram_master}_$corner)"]
    close $file
    read_liberty -corner $corner $copy
    read_liberty -corner $corner $::env(LANE_VIEWS)/olomao_lane_[dict get $lane_view_of $corner].lib
  }
}

# both modes at every corner, the macros' views in each shift scene
proc read_top_modes {func_sdc shift_sdc} {
  global timing_corners lane_view_of sram_master
  set_mode func
  read_func_timing $func_sdc
  set_mode shift
  read_sdc $shift_sdc
  foreach corner $timing_corners {
    set libraries [lmap library [get_libs *_${corner}_*] {get_name $library}]
    lappend libraries ${sram_master}_$corner olomao_lane_[dict get $lane_view_of $corner]
    define_scene shift_$corner -mode shift -liberty $libraries
  }
  set_mode func
}

proc set_upper_layer_resistance {} {
  global upper_layer_resistance
  foreach {layer resistance} $upper_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
}
