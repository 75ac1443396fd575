# SCAN CHAINS
# ::scan_chains lists, for each clock port, the chain numbers that its flops
# fill. Chains never mix clocks. The flops of a clock are cut into bands of
# equal count from south to north, one band a chain. Each chain runs east
# along the lower half of its band and back west along the upper half, so
# that it starts and ends near the scan ports on the west edge. SDFH gives only
# QN, so each stage of a chain inverts.
set block [ord::get_db_block]

# Clock port of a flop, through buffers and clock gates.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set source [$driver findITerm CLK]
    if {$source eq "NULL"} {
      set source [$driver findITerm A]
    }
    set net [$source getNet]
  }
  utl::error FLW 930 "No clock port found for [$inst getName]."
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 931 "Scan port $name is missing."
  }
  return [$bterm getNet]
}

# Output net of a chain stage, made if nothing reads the flop yet.
proc stage_net {inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $output connect $net
  }
  return $net
}

# The scan output moves onto the net of the chain's last stage. The tie cell
# that held it low, and any buffer behind that, go once nothing reads them.
proc remove_unread {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unread $input
    }
  }
  odb::dbNet_destroy $net
}

# Buffer behind the last stage. The port had a tie cell when the flow
# buffered its ports, so it gets its own buffer here, of the threshold of the
# flop that drives it.
proc connect_scan_out {name chain inst} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  remove_unread $old

  regexp {_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> suffix
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_$suffix] "scan_out_buffer_$chain"]
  set net [odb::dbNet_create $block "scan_out_net_$chain"]
  [$buffer findITerm A] connect [stage_net $inst]
  [$buffer findITerm Y] connect $net
  $bterm connect $net
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set flops [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    dict lappend flops [clock_port $inst] $inst
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
foreach {clock chains} $::scan_chains {
  if {![dict exists $flops $clock]} {
    utl::error FLW 932 "No scan flops on clock $clock."
  }
  set members {}
  foreach inst [dict get $flops $clock] {
    lassign [$inst getLocation] x y
    lappend members [list $inst $x $y]
  }
  set members [lsort -integer -index 2 $members]
  set total [llength $members]
  set count [llength $chains]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    set slice [lrange $members $first $last]
    set half [expr {[llength $slice] / 2}]
    set order [concat \
      [lsort -integer -index 1 [lrange $slice 0 $half-1]] \
      [lsort -integer -decreasing -index 1 [lrange $slice $half end]]]

    set chain [lindex $chains $band]
    set net [port_net "scan_in\[$chain\]"]
    foreach member $order {
      set inst [lindex $member 0]
      [$inst findITerm SI] connect $net
      set net [stage_net $inst]
    }
    connect_scan_out "scan_out\[$chain\]" $chain [lindex $order end 0]
    puts $report "chain $chain clock $clock length [llength $order] first [[lindex $order 0 0] getName] last [[lindex $order end 0] getName]"
  }
}
close $report
