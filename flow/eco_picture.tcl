foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)

# ECO NETS
# The nets that the ECO stage routed again, as its log names them, over the
# cells. Every other wire is taken out of this session's copy, and the
# supply grid is hidden.
set names {}
set log [open $::env(VIEW_ECO_LOG)]
foreach line [split [read $log] "\n"] {
  if {[regexp {^ECO: net (\S+) now } $line -> name]} {
    lappend names $name
  }
}
close $log
if {![llength $names]} {
  puts "FAIL eco picture: the log names no net"
  exit 1
}
set block [ord::get_db_block]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "FAIL eco picture: no net $name"
    exit 1
  }
}
foreach net [$block getNets] {
  if {[$net getName] ni $names && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco picture: [llength $names] nets"

set pixels [expr {[info exists ::env(VIEW_PIXELS)] ? $::env(VIEW_PIXELS) : 1800}]
set die [$block getDieArea]
set longer [ord::dbu_to_microns [expr {max([$die dx], [$die dy])}]]
save_image -resolution [expr {$longer / double($pixels)}] \
  -display_option [list "Nets/Power" false] \
  -display_option [list "Nets/Ground" false] \
  $::env(VIEW_IMAGE)
