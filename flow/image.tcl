foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set resolution [expr {double([$die dy]) / [$block getDbUnitsPerMicron] / $::env(IMAGE_HEIGHT)}]
save_image -resolution $resolution $::env(IMAGE_PNG)
