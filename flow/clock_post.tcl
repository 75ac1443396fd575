# REGISTER TREE
# Nets reached from each clock port through the tree's buffers and inverters
# alone, and of those the leaf nets, which drive register clock pins. Clock
# gates end the walk, so gated branches are never chosen.
proc tree_nets {root} {
  set nets [list $root]
  set leaves {}
  for {set i 0} {$i < [llength $nets]} {incr i} {
    set net [lindex $nets $i]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|CKINV|INV)} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# MACRO CLOCK PINS
# Each macro gets a buffer of its own, driven from the net one level above the
# leaf buffer nearest its clock pins. Its two clock pins and the wire down the
# channel load it several times more than a leaf's registers, hence the
# stronger cell, which still lands some 50 ps after the registers at SS when
# it hangs beside the leaf. The partition's timing view reports its latest
# clock pin as its insertion delay, so a late macro would also make the top
# clock its own registers late. Detailed placement makes the buffer legal.
set block [ord::get_db_block]
set macro_pins [dict create]
foreach entry $::hung_clock_pins {
  lassign $entry iterm root
  dict lappend macro_pins [list [[$iterm getInst] getName] [$root getName]] $iterm
}

set index 0
dict for {key iterms} $macro_pins {
  lassign $key inst_name root_name
  set inst [$block findInst $inst_name]
  set pin_box [[lindex $iterms 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set best ""
  set best_distance 0
  foreach leaf [tree_nets [$block findNet $root_name]] {
    set driver [net_driver $leaf]
    if {$driver eq "NULL"} continue
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 940 "No leaf of the tree on $root_name for $inst_name."
  }

  set source [[$best findITerm A] getNet]
  set branch [net_driver $source]
  if {$branch ne "NULL" && [regexp {^BUF} [[$branch getMaster] getName]]} {
    set source [[$branch findITerm A] getNet]
  }

  set master [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
  set buffer [odb::dbInst_create $block $master "clkbuf_macro_$index"]
  set net [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  # The buffer stands 4 um west of the channel mouth and 2 um above the macro,
  # away from the macro's hold buffers at the mouth, which share its rails.
  set macro_box [$inst getBBox]
  $buffer setLocation [expr {$pin_x - [ord::microns_to_dbu 4.0]}] \
    [expr {[$macro_box yMax] + [ord::microns_to_dbu 2.0]}]
  $buffer setPlacementStatus PLACED
  puts "Macro $inst_name clocked by clkbuf_macro_$index, from [$source getName]"
  incr index
}
global_connect

# PARTITION CLOCK PINS
# Each hardened block's clock pin gets a buffer of CTS_BLOCK_DELAY_CELL once
# the tree that balances it stands, so that the block's registers tick that
# much after the top's. The link ports' inputs into the partitions count from
# the top's mean arrival and miss setup by up to 14 ps without it, while the
# partitions' outputs to the top have more than 100 ps to spare (release 1.2,
# run T16). The loop through cpl_out_ready starts and ends in the same block.
if {[info exists ::env(CTS_BLOCK_DELAY_CELL)]} {
  set master [[ord::get_db] findMaster $::env(CTS_BLOCK_DELAY_CELL)]
  set index 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
      set buffer [odb::dbInst_create $block $master "clkbuf_block_$index"]
      set output [odb::dbNet_create $block "clknet_block_$index"]
      $output setSigType CLOCK
      $iterm disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $iterm connect $output
      set box [$iterm getBBox]
      $buffer setLocation [expr {[$box xMin] - [ord::microns_to_dbu 3.0]}] [$box yMin]
      $buffer setPlacementStatus PLACED
      puts "Block pin [$inst getName]/[[$iterm getMTerm] getName] clocked through clkbuf_block_$index"
      incr index
    }
  }
}

# POST-TREE REPAIR
# Port budgets count from the registers' mean clock arrival, which exists only
# now, so the constraints are read again before timing is repaired.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
source [file dirname [info script]]/repair_hook.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
