# RELEASE 1.4: STATUS.DROP_SEEN IN THE PARTITION
# The bit is built from four spare clusters beside the register slave and a
# buffer beside the completion unit: the cluster nearest the request
# registers at the west edge decodes address bits 11 and 10 with the strobes,
# and the three nearest the status read register decode the rest of the
# address, hold the bit and join it to the read data. Every signal is taken
# from a register's output, the reset tree or the read register's data pin,
# found by query.
#
#   seen_next = reset_n & (dropped | seen & !clear)
#   clear     = valid & write & STATUS & wdata[2]
#   rdata[2]  = old rdata[2] | reset_n & valid & !write & STATUS & seen
#
# STATUS is address bits 11, 10, 4 and 3 at zero, bit 2 at one, and the
# registered compare tenant_hit[0] for bits 9 to 5. Every register output
# used is QN, the inverse of the register. The new flop holds seen, so its QN
# is !seen.
set block [ord::get_db_block]
set db [ord::get_db]

proc eco_error {message} {
  utl::error FLW 970 "ECO 1.4: $message"
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# REGISTERS
# A register keeps its RTL name, with the cell kind appended by synthesis.
proc register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {[string first "${name}\$" $plain] == 0 && [[$inst getMaster] findMTerm QN] ne "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    eco_error "found [llength $found] registers named $name, not one."
  }
  return [lindex $found 0]
}

proc inverted {name} {
  set net [[[register $name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    eco_error "register $name drives no net."
  }
  return $net
}

# RESET
# The tree of buffers and inverters from link_rst_n, with the polarity of each
# net (1 for the port's own). The net of the asked polarity whose driver is
# nearest the given place serves.
proc reset_net {want place} {
  set port [[ord::get_db_block] findBTerm link_rst_n]
  set nets [list [list [$port getNet] 1]]
  set best NULL
  set best_distance -1
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net polarity
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match INV* $master]} continue
      set next [output_net $inst]
      if {$next eq "NULL"} continue
      set next_polarity [expr {[string match INV* $master] ? !$polarity : $polarity}]
      lappend nets [list $next $next_polarity]
      if {$next_polarity == $want} {
        set d [distance [location $inst] $place]
        if {$best_distance < 0 || $d < $best_distance} {
          set best $next
          set best_distance $d
        }
      }
    }
  }
  if {$best eq "NULL"} {
    eco_error "the reset tree has no net of polarity $want."
  }
  return $best
}

# SPARE CLUSTERS
# A cluster is free when every input sits on its own ties and no output
# drives a net. The nearest free cluster to a place is taken.
set used_clusters {}

proc cluster_free {name} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match ${name}_* [$inst getName]]} continue
    set role [string range [$inst getName] [string length ${name}_] end]
    if {$role in {tie_high tie_low}} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL"} { return 0 }
      } elseif {$net eq "NULL" || [$net getName] ni [list ${name}_low ${name}_high]} {
        return 0
      }
    }
  }
  return 1
}

proc nearest_cluster {place} {
  global used_clusters
  set best ""
  set best_distance -1
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(spare_[0-9]+)_flop$} [$inst getName] -> name]} continue
    if {$name in $used_clusters || ![cluster_free $name]} continue
    set d [distance [location $inst] $place]
    if {$best_distance < 0 || $d < $best_distance} {
      set best $name
      set best_distance $d
    }
  }
  if {$best eq ""} {
    eco_error "no free spare cluster is left."
  }
  lappend used_clusters $best
  puts "ECO 1.4: cluster $best, [format %.1f [expr {$best_distance / 1000.0}]] um from the place asked"
  return $best
}

proc spare {cluster role} {
  set inst [[ord::get_db_block] findInst ${cluster}_$role]
  if {$inst eq "NULL"} {
    eco_error "spare ${cluster}_$role is missing."
  }
  $inst setDoNotTouch 0
  return $inst
}

proc tie {cluster value} {
  return [[ord::get_db_block] findNet ${cluster}_$value]
}

# Moves a pin to a net. The spares' ties are under dont_touch, which would
# refuse the edit, so the marks are lifted around it.
proc rewire {iterm net} {
  set old [$iterm getNet]
  set marks {}
  foreach each [list $old $net] {
    if {$each ne "NULL"} {
      lappend marks $each [$each isDoNotTouch]
      $each setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach {each mark} $marks {
    $each setDoNotTouch $mark
  }
}

# Connects a spare's pins, pin by pin, and gives its output a new net.
proc gate {inst pins output} {
  foreach {pin net} $pins {
    rewire [$inst findITerm $pin] $net
  }
  set net [odb::dbNet_create [ord::get_db_block] $output]
  if {$net eq "NULL"} {
    eco_error "net $output exists already."
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $inst setDoNotTouch 1
  return $net
}

# EXPECTED STATE
set address_11 [inverted u_control_regs.request_addr\[11\]]
set address_10 [inverted u_control_regs.request_addr\[10\]]
set address_4 [inverted u_control_regs.request_addr\[4\]]
set address_3 [inverted u_control_regs.request_addr\[3\]]
set address_2 [inverted u_control_regs.request_addr\[2\]]
set tenant_0 [inverted u_control_regs.tenant_hit\[0\]]
set valid [inverted u_control_regs.request_valid]
set write [inverted u_control_regs.request_write]
set wdata_2 [inverted u_control_regs.request_wdata\[2\]]
set dropped [inverted u_completion.dropped]

set response [register u_control_regs.ctl_rsp_rdata\[2\]]
set response_data [$response findITerm D]
set old_data [$response_data getNet]
if {$old_data eq "NULL" || [llength [$old_data getITerms]] != 2} {
  eco_error "the D pin of the status read register is not on a net of one driver and one load."
}
foreach net [$block getNets] {
  if {[string match drop_seen* [$net getName]]} {
    eco_error "the partition has a net [$net getName] already."
  }
}

# WEST CLUSTER
# Partition offset 0x0xx, the address bits beside the request registers
set west [nearest_cluster [location [register u_control_regs.request_valid]]]
set space_any [gate [spare $west nand_0] [list A $address_11 B $address_10] drop_seen_space_any]
set global_valid [gate [spare $west nor_0] [list A $space_any B $valid] drop_seen_global_valid]
set global_valid_n [gate [spare $west inv_0] [list A $global_valid] drop_seen_global_valid_n]
set global_write [gate [spare $west nor_1] [list A $global_valid_n B $write] drop_seen_global_write]
set global_read_n [gate [spare $west nand_1] [list A $global_valid B $write] drop_seen_global_read_n]

# CLUSTERS BESIDE THE STATUS READ REGISTER
set offset_cluster [nearest_cluster [location $response]]
set seen_cluster [nearest_cluster [location $response]]
set read_cluster [nearest_cluster [location $response]]
set seen_flop [spare $seen_cluster flop]
set seen_n [odb::dbNet_create $block drop_seen_n]
[$seen_flop findITerm QN] connect $seen_n
set in_reset [reset_net 0 [location $seen_flop]]

# OFFSET CLUSTER
# Tenant field zero and offset 0x004
set high [tie $offset_cluster high]
set tenant_low [gate [spare $offset_cluster nor_0] [list A $tenant_0 B $address_2] drop_seen_tenant_low]
set offset_high [gate [spare $offset_cluster nand_0] [list A $address_4 B $address_3] drop_seen_offset_high]
set tenant_low_n [gate [spare $offset_cluster inv_0] [list A $tenant_low] drop_seen_tenant_low_n]
set status [gate [spare $offset_cluster nor_1] [list A $tenant_low_n B $offset_high] drop_seen_status]
set clear_n [gate [spare $offset_cluster nand_1] [list A $status B $global_write] drop_seen_write_n]
set status_n [gate [spare $offset_cluster inv_1] [list A $status] drop_seen_status_n]
set status_read [gate [spare $offset_cluster aoi] [list A1 $status_n A2 $high B1 $global_read_n B2 $high] \
  drop_seen_status_read]

# DROP CLUSTER
# The drop flag comes from the completion unit, some 70 um east. A spare
# buffer beside its register drives that wire, so that the register's own
# load, on the drop counter's path, grows by one input pin.
set east [nearest_cluster [location [register u_completion.dropped]]]
set dropped_far [gate [spare $east buf] [list A $dropped] drop_seen_dropped_n]

# STATE CLUSTER
# Simple gates alone: the complex gates' pins here are reached only through
# tracks that the base's wires hold.
set run [reset_net 1 [location $seen_flop]]
set clear [gate [spare $seen_cluster nor_0] [list A $clear_n B $wdata_2] drop_seen_clear]
set hold [gate [spare $seen_cluster nor_1] [list A $seen_n B $clear] drop_seen_hold]
set hold_n [gate [spare $seen_cluster inv_0] [list A $hold] drop_seen_hold_n]
set keep [gate [spare $seen_cluster nand_0] [list A $dropped_far B $hold_n] drop_seen_keep]
set next_n [gate [spare $seen_cluster nand_1] [list A $run B $keep] drop_seen_next_n]
set next [gate [spare $seen_cluster inv_1] [list A $next_n] drop_seen_next]

# READ CLUSTER
# The bit joins the read data ahead of the status read register.
set high [tie $read_cluster high]
set seen_read [gate [spare $read_cluster nor_0] [list A $in_reset B $seen_n] drop_seen_read]
set data_n [gate [spare $read_cluster aoi] [list A1 $status_read A2 $seen_read B1 $old_data B2 $high] \
  drop_seen_data_n]
set data [gate [spare $read_cluster inv_1] [list A $data_n] drop_seen_data]
rewire $response_data $data

# The flop takes the nearest leaf of the tree that clocks the control
# registers on the free-running clock: a net whose every load is a register
# and whose drivers lead back to link_clk through buffers and inverters
# alone, so that no leaf behind a clock gate is taken.
proc free_running {net} {
  while 1 {
    if {[$net getBTerms] ne "" && [[lindex [$net getBTerms] 0] getName] eq "link_clk"} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "" || $net eq "NULL"} {
      return 0
    }
  }
}

proc leaf_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] findMTerm QN] eq "NULL"} {
      return 0
    }
  }
  return [free_running $net]
}

set leaf NULL
set leaf_distance -1
foreach inst [$block getInsts] {
  if {![string match u_control_regs.* [$inst getName]] || [[$inst getMaster] findMTerm QN] eq "NULL"} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || ![leaf_net $net]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set d [distance [location [$iterm getInst]] [location $seen_flop]]
    if {$leaf_distance < 0 || $d < $leaf_distance} {
      set leaf $net
      set leaf_distance $d
    }
  }
}
if {$leaf eq "NULL"} {
  eco_error "no leaf of the clock tree clocks the control registers."
}
rewire [$seen_flop findITerm D] $next
rewire [$seen_flop findITerm CLK] $leaf
puts "ECO 1.4: [$seen_flop getName] holds the bit, clocked by [$leaf getName], reset from [$in_reset getName]"
