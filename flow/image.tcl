foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set resolution [expr {double(max([$die dx], [$die dy])) / [$block getDbUnitsPerMicron] / $::env(IMAGE_SIZE)}]
# the top's M8 and M9 supply mesh would cover the whole picture
set options {}
foreach layer {M8 V8 M9 V9} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution $resolution {*}$options $::env(IMAGE_PNG)
