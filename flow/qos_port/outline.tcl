# PARTITION OUTLINE
# The core is twice as wide as tall and holds standard cells, taps and macros
# at 53% utilization. Flops are counted at the size of their scan twins, since
# the swap follows the floorplan.
set utilization 0.53
set margin 1.08

set db [ord::get_db]
set block [ord::get_db_block]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

proc master_area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

set cell_area 0.0
set macro_area 0.0
set macros 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    incr macros
    continue
  }
  if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_.*)$} [$master getName] -> drive suffix]} {
    set master [$db findMaster SDFHx${drive}_$suffix]
    incr flops
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# Taps stand every 25 um in each row and at both row ends, and at the sides of
# each macro.
set tap_area [master_area [$db findMaster $::env(TAP_CELL_NAME)]]

set core_area [expr {($cell_area + $macro_area) / $utilization}]
set height [expr {sqrt($core_area / 2.0)}]
set rows [expr {int(ceil($height / $row_height))}]
set taps [expr {$rows * (2 * $height / 25.0 + 2 + 2 * $macros)}]
set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
set height [expr {sqrt($core_area / 2.0)}]
set rows [expr {int(round($height / $row_height))}]
set height [expr {$rows * $row_height}]
set sites [expr {int(round($core_area / $height / $site_width))}]
set width [expr {$sites * $site_width}]

set core_ux [expr {$margin + $width}]
set core_uy [expr {$margin + $height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_ux $core_uy]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$core_ux + $margin}] [expr {$core_uy + $margin}]]

set report [open $::env(REPORTS_DIR)/outline.rpt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "scan_flops %d" $flops]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "tap_area_um2 %.1f" [expr {$taps * $tap_area}]]
puts $report [format "core_um %.3f %.3f" $width $height]
puts $report [format "utilization %.3f" [expr {($cell_area + $macro_area + $taps * $tap_area) / ($width * $height)}]]
close $report
puts "Outline: core $::env(CORE_AREA), die $::env(DIE_AREA)"
