# MACRO ROW
# The nine macros stand in one row on the south edge of the core, all in R180,
# so that their pins face east into the channel beside them and their read
# data sit at the north end, next to the logic. Queue banks 0 to 3 run west to
# east, low half before high half, and the tag table closes the row at the
# east end beside the completion logic.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]

set queue_macros {}
set tag_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set name [$inst getName]
  if {[regexp {tag} $name]} {
    lappend tag_macros $name
  } elseif {[regexp {bank_?(\d).*(lo|hi)} $name -> bank half]} {
    lappend queue_macros [list $bank [expr {$half eq "hi"}] $name]
  } else {
    utl::error FLW 900 "Macro $name is neither a queue bank half nor the tag table."
  }
}
if {[llength $queue_macros] != 8 || [llength $tag_macros] != 1} {
  utl::error FLW 901 "Expected eight queue macros and one tag table, found [llength $queue_macros] and [llength $tag_macros]."
}
set row {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $queue_macros]] {
  lappend row [lindex $entry 2]
}
lappend row [lindex $tag_macros 0]

# Each macro is followed by its 8 um pin channel, and the row ends at the east
# edge of the core. What the outline leaves over lies west of bank 0, beside
# the west pins, and takes logic.
set master [[$block findInst [lindex $row 0]] getMaster]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set channel 8.0
set row_width [expr {[llength $row] * ($macro_width + $channel)}]
if {$row_width > $core_width} {
  utl::error FLW 902 "The core is [format %.1f $core_width] um wide, too narrow for the macro row."
}

# Macros sit on a 0.432 um grid in x, common to the placement sites and the
# M5 tracks. In y the core's lower edge puts their M4 pins on track.
set grid 0.432
set x [expr {$core_lx + $core_width - $row_width}]
foreach name $row {
  set x_snapped [expr {floor($x / $grid) * $grid}]
  place_macro -macro_name $name -location [list $x_snapped $core_ly] -orientation R180 -exact
  set x [expr {$x + $macro_width + $channel}]
}
