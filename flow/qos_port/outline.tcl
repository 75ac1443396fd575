# PARTITION OUTLINE
# Fixed at RTL freeze from the frozen netlist: 4,867.8 um2 of standard cells
# (flops counted as their scan twins, since the swap follows the floorplan),
# 2,528.1 um2 of macros and 34.7 um2 of taps make 7,430.6 um2, which fills
# 53% of a core twice as wide as tall at 167.508 x 83.700 um (310 rows).
set width 167.508
set height 83.700
set margin 1.08

set core_ux [expr {$margin + $width}]
set core_uy [expr {$margin + $height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_ux $core_uy]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$core_ux + $margin}] [expr {$core_uy + $margin}]]

# NETLIST AREA
# Reported against the frozen figures, so that a changed netlist shows.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_.*)$} [$master getName] -> drive suffix]} {
    set master [$db findMaster SDFHx${drive}_$suffix]
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set report [open $::env(REPORTS_DIR)/outline.rpt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_um %.3f %.3f" $width $height]
puts $report [format "utilization_without_taps %.3f" [expr {($cell_area + $macro_area) / ($width * $height)}]]
close $report
puts "Outline: core $::env(CORE_AREA), die $::env(DIE_AREA)"
