# PARTITION COLUMN
# u_port0 at the south, u_port7 at the north, all in R0 so that every
# partition's west pins face the spine and its east pins the link ports.
# Origins lie on 0.432 um in x, common to the sites and the M5 tracks, and on
# 2.16 um in y, common to the rows and the M4 tracks, so that every partition
# pin is on a track of the top. The channel keeps that grid (outline.tcl).
set spine $::env(SPINE_WIDTH)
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

# CREDIT CHECKS
# Each partition's completion ready comes from the merge's credit check for
# that partition, a loop from the partition's output register through the
# check and back into the partition within one cycle. The check and its
# credit registers are fenced beside the partition's completion pins, where
# the placer would otherwise pull them to the queues at mid-spine (up to
# 290 um away in run T17). The fence holds the cone of logic that drives
# cpl_out_ready back to its registers.
set fence_width 14.0
set fence_height 24.0

proc ready_cone {net found} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $found [$inst getName]]} continue
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    dict set found [$inst getName] $inst
    if {[regexp {^(SDF|DFF)} [$master getName]]} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set found [ready_cone [$input getNet] $found]
      }
    }
  }
  return $found
}

foreach entry [lsort -integer -index 0 $ports] {
  set inst [$block findInst [lindex $entry 1]]
  set ready [$inst findITerm cpl_out_ready]
  set cone [ready_cone [$ready getNet] [dict create]]
  set box [$ready getBBox]
  set pin_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set east [ord::dbu_to_microns [[$inst getBBox] xMin]]
  set region [odb::dbRegion_create $block "credit_check_[lindex $entry 0]"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region \
    [ord::microns_to_dbu [expr {$east - 2.0 - $fence_width}]] \
    [ord::microns_to_dbu [expr {$pin_y - $fence_height / 2}]] \
    [ord::microns_to_dbu [expr {$east - 2.0}]] \
    [ord::microns_to_dbu [expr {$pin_y + $fence_height / 2}]]
  set group [odb::dbGroup_create $region "credit_check_[lindex $entry 0]"]
  dict for {name member} $cone {
    $group addInst $member
  }
  puts "Credit check of [lindex $entry 1]: [dict size $cone] cells fenced at $pin_y um"
}
