foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)

# Cells, macros and pins, without the supply grid, VIEW_PIXELS on the longer
# side (1,800 by default).
set pixels [expr {[info exists ::env(VIEW_PIXELS)] ? $::env(VIEW_PIXELS) : 1800}]
set die [[ord::get_db_block] getDieArea]
set longer [ord::dbu_to_microns [expr {max([$die dx], [$die dy])}]]
save_image -resolution [expr {$longer / double($pixels)}] \
  -display_option [list "Nets/Power" false] \
  -display_option [list "Nets/Ground" false] \
  $::env(VIEW_IMAGE)
