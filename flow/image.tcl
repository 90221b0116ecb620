foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set resolution [expr {double(max([$die dx], [$die dy])) / [$block getDbUnitsPerMicron] / $::env(IMAGE_SIZE)}]
save_image -resolution $resolution $::env(IMAGE_PNG)
