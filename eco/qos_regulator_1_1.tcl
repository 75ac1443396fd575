# RELEASE 1.1: TOP_ID 0x5153_0100 TO 0x5153_0101
# Bit 0 of the version field moves from its low tie cell to the high one
# placed beside it. The low tie keeps no load, and serves a later change.
set block [ord::get_db_block]
set low [$block findInst {u_ahb_slave.g_version[0].u_bit.u_low}]
set high [$block findInst {u_ahb_slave.g_version[0].u_bit.u_high}]
if {$low eq "NULL" || $high eq "NULL"} {
  utl::error FLW 960 "ECO 1.1: the tie cells of version bit 0 are missing."
}
set bit [[$low findITerm L] getNet]
set unused [[$high findITerm H] getNet]
if {$bit eq "NULL" || [llength [$bit getITerms]] < 2 || $unused eq "NULL" || [llength [$unused getITerms]] != 1} {
  utl::error FLW 961 "ECO 1.1: version bit 0 is not driven by its low tie alone, as at version 0x0100."
}

# The two ties swap nets, so that the low tie keeps an open net as the high
# one had, and no cell is left without a connection.
foreach object [list $low $high $bit $unused] {
  $object setDoNotTouch 0
}
[$low findITerm L] disconnect
[$high findITerm H] disconnect
[$high findITerm H] connect $bit
[$low findITerm L] connect $unused

foreach object [list $low $high $bit $unused] {
  $object setDoNotTouch 1
}
