# SCAN CHAINS
# ::scan_chains lists, for each clock port, the chain numbers that its flops
# fill. Chains never mix clocks. The flops of a clock are cut into bands of
# equal count from south to north, one band a chain. Each chain runs east
# along the lower half of its band and back west along the upper half, so
# that it starts and ends near the scan ports on the west edge. SDFH gives only
# QN, so each stage of a chain inverts.
#
# With ::scan_by_branch set, the flops behind one clock gate are kept together
# and ordered as one group at the group's centre. A stage's shift path then
# mostly starts and ends on one branch of the clock tree, where the two clock
# pins share all but the last buffers and need no hold buffers.
set block [ord::get_db_block]
if {![info exists ::scan_by_branch]} {
  set ::scan_by_branch 0
}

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

# Clock gate that drives a flop, or empty for a flop on the clock port.
proc clock_gate {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^ICG} [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
  }
  return ""
}

# Members {inst x y} become {inst x y group group_x}, sorted by the height of
# their group's centre and kept together by group. A flop without a gate is a
# group of its own.
proc branch_groups {members} {
  set groups [dict create]
  foreach member $members {
    set gate [clock_gate [lindex $member 0]]
    if {$gate eq ""} {
      set gate [[lindex $member 0] getName]
    }
    dict lappend groups $gate $member
  }
  set centres {}
  dict for {gate list} $groups {
    set sum_x 0
    set sum_y 0
    foreach member $list {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set count [llength $list]
    lappend centres [list $gate [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  set sorted {}
  foreach centre [lsort -integer -index 2 $centres] {
    lassign $centre gate centre_x
    foreach member [lsort -integer -index 1 [dict get $groups $gate]] {
      lappend sorted [concat $member [list $gate $centre_x]]
    }
  }
  return $sorted
}

# The groups of a band, east along the lower half and back west along the
# upper half, by their centres.
proc group_serpentine {slice} {
  set pieces [dict create]
  set centre_x [dict create]
  foreach member $slice {
    dict lappend pieces [lindex $member 3] $member
    dict set centre_x [lindex $member 3] [lindex $member 4]
  }
  set lower {}
  set upper {}
  set seen 0
  dict for {gate list} $pieces {
    if {$seen < [llength $slice] / 2} {
      lappend lower [list $gate [dict get $centre_x $gate]]
    } else {
      lappend upper [list $gate [dict get $centre_x $gate]]
    }
    incr seen [llength $list]
  }
  set order {}
  foreach piece [lsort -integer -index 1 $lower] {
    lappend order {*}[lsort -integer -index 1 [dict get $pieces [lindex $piece 0]]]
  }
  foreach piece [lsort -integer -decreasing -index 1 $upper] {
    lappend order {*}[lsort -integer -decreasing -index 1 [dict get $pieces [lindex $piece 0]]]
  }
  return $order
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
  if {$::scan_by_branch} {
    set members [branch_groups $members]
  } else {
    set members [lsort -integer -index 2 $members]
  }
  set total [llength $members]
  set count [llength $chains]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    set slice [lrange $members $first $last]
    if {$::scan_by_branch} {
      set order [group_serpentine $slice]
    } else {
      set half [expr {[llength $slice] / 2}]
      set order [concat \
        [lsort -integer -index 1 [lrange $slice 0 $half-1]] \
        [lsort -integer -decreasing -index 1 [lrange $slice $half end]]]
    }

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
