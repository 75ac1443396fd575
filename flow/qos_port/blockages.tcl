# CHANNEL MOUTHS
# The macro pins' wires leave each channel northwards. A soft blockage 5 um
# deep over each channel mouth keeps global placement from packing cells
# there, while repair and legalization may still put buffers in it.
set block [ord::get_db_block]
set core_ux [[$block getCoreArea] xMax]
set depth [ord::microns_to_dbu 5.0]

set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend edges [list [$box xMin] [$box xMax] [$box yMax]]
  }
}
set edges [lsort -integer -index 0 $edges]
for {set i 0} {$i < [llength $edges]} {incr i} {
  lassign [lindex $edges $i] x_min x_max y_max
  set next_x [expr {$i + 1 < [llength $edges] ? [lindex $edges $i+1 0] : $core_ux}]
  set mouth [odb::dbBlockage_create $block $x_max $y_max $next_x [expr {$y_max + $depth}]]
  $mouth setSoft
}
