# RELEASE 1.4: TOP_ID 0x5153_0103 TO 0x5153_0104
# Each version bit that changes moves to the other tie cell of its pair, and
# the two cells swap nets, so that the freed cell keeps an open net as before.
set block [ord::get_db_block]
set from 0x0103
set to 0x0104

# The database keeps the brackets of a flattened name escaped.
proc tie_cells {bit} {
  set block [ord::get_db_block]
  set low [$block findInst "u_ahb_slave.g_version\\\[$bit\\\].u_bit.u_low"]
  set high [$block findInst "u_ahb_slave.g_version\\\[$bit\\\].u_bit.u_high"]
  if {$low eq "NULL" || $high eq "NULL"} {
    utl::error FLW 962 "ECO 1.4: the tie cells of version bit $bit are missing."
  }
  return [list $low $high]
}

# Loads on a tie's net besides the tie itself
proc tie_loads {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    return -1
  }
  return [expr {[llength [$net getITerms]] - 1}]
}

# EXPECTED STATE
for {set bit 0} {$bit < 16} {incr bit} {
  lassign [tie_cells $bit] low high
  set value [expr {($from >> $bit) & 1}]
  set driving [expr {$value ? [tie_loads $high H] : [tie_loads $low L]}]
  set idle [expr {$value ? [tie_loads $low L] : [tie_loads $high H]}]
  if {$driving < 1 || $idle != 0} {
    utl::error FLW 963 "ECO 1.4: version bit $bit is not driven by its [expr {$value ? {high} : {low}}] tie alone, as at version $from."
  }
}

# SWAPS
for {set bit 0} {$bit < 16} {incr bit} {
  if {(($from ^ $to) >> $bit & 1) == 0} continue
  lassign [tie_cells $bit] low high
  set low_pin [$low findITerm L]
  set high_pin [$high findITerm H]
  set low_net [$low_pin getNet]
  set high_net [$high_pin getNet]
  foreach object [list $low $high $low_net $high_net] {
    $object setDoNotTouch 0
  }
  $low_pin disconnect
  $high_pin disconnect
  $low_pin connect $high_net
  $high_pin connect $low_net
  foreach object [list $low $high $low_net $high_net] {
    $object setDoNotTouch 1
  }
  puts "ECO 1.4: version bit $bit now [expr {($to >> $bit) & 1}]"
}
