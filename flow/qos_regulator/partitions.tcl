# PARTITION COLUMN
# u_port0 at the south, u_port7 at the north, all in R0 so that every
# partition's west pins face the spine and its east pins the link ports.
# Origins lie on 0.432 um in x, common to the sites and the M5 tracks, and on
# 2.16 um in y, common to the rows and the M4 tracks, so that every partition
# pin is on a track of the top. The channel keeps that grid (outline.tcl).
set spine 100.0
set grid 2.16
set block [ord::get_db_block]
set core [$block getCoreArea]
set height [ord::dbu_to_microns [[[ord::get_db] findMaster qos_port] getHeight]]
set channel [expr {ceil(($height + 12.0) / $grid - 1) * $grid - $height}]
set x [expr {ceil(([ord::dbu_to_microns [$core xMin]] + $spine) / 0.432) * 0.432}]
set y [expr {ceil([ord::dbu_to_microns [$core yMin]] / $grid) * $grid}]

set ports {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "qos_port"} {
    if {![regexp {^u_port(\d)$} [$inst getName] -> index]} {
      utl::error FLW 940 "Partition [$inst getName] is not named u_portN."
    }
    lappend ports [list $index [$inst getName]]
  }
}
if {[llength $ports] != 8} {
  utl::error FLW 941 "Expected eight partitions, found [llength $ports]."
}
foreach entry [lsort -integer -index 0 $ports] {
  set inst [$block findInst [lindex $entry 1]]
  place_macro -macro_name [lindex $entry 1] -location [list $x $y] -orientation R0 -exact
  set y [expr {$y + $height + $channel}]
}
