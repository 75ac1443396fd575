foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)

# Cells, macros and pins, without the supply grid, about 1,800 pixels on the
# longer side.
set die [[ord::get_db_block] getDieArea]
set longer [ord::dbu_to_microns [expr {max([$die dx], [$die dy])}]]
save_image -resolution [expr {$longer / 1800.0}] \
  -display_option [list "Nets/Power" false] \
  -display_option [list "Nets/Ground" false] \
  $::env(VIEW_IMAGE)
