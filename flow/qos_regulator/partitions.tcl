# PARTITION COLUMN
# u_port0 at the south, u_port7 at the north, all in R0 so that every
# partition's west pins face the spine and its east pins the link ports.
set spine 100.0
set channel 11.88
set block [ord::get_db_block]
set core [$block getCoreArea]
set x [expr {[ord::dbu_to_microns [$core xMin]] + $spine}]
set y [ord::dbu_to_microns [$core yMin]]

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
  set y [expr {$y + [ord::dbu_to_microns [[$inst getMaster] getHeight]] + $channel}]
}
