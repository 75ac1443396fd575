# TOP OUTLINE
# The spine runs up the west side, the eight partitions stand in one column
# east of it, and a strip on the east edge holds the link ports' buffers.
set spine $::env(SPINE_WIDTH)
set east_strip $::env(EAST_STRIP_WIDTH)
set margin 1.08

set db [ord::get_db]
set partition [$db findMaster qos_port]
set width [ord::dbu_to_microns [$partition getWidth]]
set height [ord::dbu_to_microns [$partition getHeight]]

# Each partition stands on a 2.16 um grid, common to the rows and the M4
# tracks, so that its M4 pins lie on the top's tracks. The channel is the
# widest up to 12 um that keeps the column on that grid (11.34 um).
set grid 2.16
set channel [expr {ceil(($height + 12.0) / $grid - 1) * $grid - $height}]
set column_y [expr {ceil($margin / $grid) * $grid}]
set core_width [expr {ceil(($spine + $width + $east_strip) / 0.432) * 0.432}]
set core_height [expr {$column_y - $margin + 8 * $height + 7 * $channel}]
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_ux $core_uy]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$core_ux + $margin}] [expr {$core_uy + $margin}]]
puts "Outline: core $::env(CORE_AREA), die $::env(DIE_AREA)"

# VERSION TIES
# Held as synthesis left them, one load each, so that a metal-only change
# finds each bit's pair of tie cells by name.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "u_ahb_slave.g_version*.u_bit.u_*" [$inst getName]]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}
