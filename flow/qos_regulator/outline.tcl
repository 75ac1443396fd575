# TOP OUTLINE
# The spine runs up the west side, the eight partitions stand in one column
# east of it with 11.88 um channels (44 rows), and a strip on the east edge
# holds the link ports' buffers.
set spine 100.0
set channel 11.88
set east_strip 20.0
set margin 1.08

set db [ord::get_db]
set partition [$db findMaster qos_port]
set width [ord::dbu_to_microns [$partition getWidth]]
set height [ord::dbu_to_microns [$partition getHeight]]

set core_width [expr {ceil(($spine + $width + $east_strip) / 0.432) * 0.432}]
set core_height [expr {8 * $height + 7 * $channel}]
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_ux $core_uy]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$core_ux + $margin}] [expr {$core_uy + $margin}]]
puts "Outline: core $::env(CORE_AREA), die $::env(DIE_AREA)"
