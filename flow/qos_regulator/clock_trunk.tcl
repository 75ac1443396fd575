source [file join [file dirname [info script]] .. clock_pre.tcl]

# LINK CLOCK TRUNK
# A one-dimensional H-tree up the spine from the clock pin to one tap at each
# partition's clock pin height. Every tap is reached through the same cells and
# the same length of wire. The tree builder then works only below the taps
# (CTS_ARGS), where it balances the spine's registers against the partition's
# clock pin and the insertion delay that the partition's view gives. The flow
# sources this file inside a proc, so what the procs share is global.
set ::block [ord::get_db_block]
set ::trunk_cell [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set ::segment_limit 100.0
set block $::block

proc um {value} {
  ord::dbu_to_microns $value
}

proc dbu {value} {
  ord::microns_to_dbu $value
}

set partitions {}
foreach inst [$block getInsts] {
  if {[regexp {^u_port(\d)$} [$inst getName] -> index]} {
    lappend partitions [list $index $inst]
  }
}
set partitions [lsort -integer -index 0 $partitions]
if {[llength $partitions] != 8} {
  utl::error FLW 950 "Expected eight partitions, found [llength $partitions]."
}

# The trunk runs up the middle of the spine, between the core's west edge and
# the partition column.
set column_box [[lindex $partitions 0 1] getBBox]
set ::trunk_x [expr {([um [[$block getCoreArea] xMin]] + [um [$column_box xMin]]) / 2}]

set tap_heights {}
foreach entry $partitions {
  set box [[[lindex $entry 1] findITerm link_clk] getBBox]
  lappend tap_heights [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set ::trunk_cells {}
set ::trunk_nets {}
# A net never takes the name of an instance: the parasitics reader would take
# the net's inner nodes for pins of that instance, and drop the net.
proc trunk_buffer {name x y input} {
  global block trunk_cell trunk_cells trunk_nets
  set inst [odb::dbInst_create $block $trunk_cell $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  lappend trunk_cells $inst
  lappend trunk_nets $output
  return $output
}

# One node of the H-tree drives the two halves of its taps from their mid
# height. Branches longer than the segment limit get repeaters, the same
# number on both sides.
proc trunk_node {name y input heights} {
  global trunk_x segment_limit
  set net [trunk_buffer $name $trunk_x $y $input]
  if {[llength $heights] == 1} {
    return [list $net]
  }
  set half [expr {[llength $heights] / 2}]
  set taps {}
  foreach side {0 1} part [list [lrange $heights 0 $half-1] [lrange $heights $half end]] {
    set child [expr {([lindex $part 0] + [lindex $part end]) / 2}]
    set repeaters [expr {int(ceil(abs($child - $y) / $segment_limit)) - 1}]
    set branch $net
    for {set i 1} {$i <= $repeaters} {incr i} {
      set at [expr {$y + ($child - $y) * $i / ($repeaters + 1)}]
      set branch [trunk_buffer "${name}_${side}_repeater_$i" $trunk_x $at $branch]
    }
    lappend taps {*}[trunk_node "${name}_$side" $child $branch $part]
  }
  return $taps
}

# Clock pin to the H-tree's root at mid height
set port [$block findBTerm link_clk]
set port_net [$port getNet]
set sinks [$port_net getITerms]
set port_box [$port getBBox]
set port_y [um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set feed [trunk_buffer clock_trunk_input [um [expr {[$port_box xMax] + [dbu 1.0]}]] $port_y $port_net]
set root_y [expr {([lindex $tap_heights 0] + [lindex $tap_heights end]) / 2}]
set tap_nets [trunk_node clock_trunk $root_y $feed $tap_heights]

# TAPS
# The tap nets take their names from the partitions that they serve, so that
# CTS_ARGS can name them. Each register and clock gate goes to the tap nearest
# its height.
set taps {}
foreach entry $partitions net $tap_nets height $tap_heights {
  set index [lindex $entry 0]
  $net rename "clock_tap_$index"
  lappend taps [list $height $net]
}

foreach iterm $sinks {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  $iterm disconnect
  if {[regexp {^u_port(\d)$} [$inst getName] -> index]} {
    $iterm connect [lindex $taps $index 1]
    continue
  }
  lassign [$inst getLocation] x y
  set y [um $y]
  set nearest ""
  foreach tap $taps {
    set distance [expr {abs([lindex $tap 0] - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest [lindex $tap 1]
      set best $distance
    }
  }
  $iterm connect $nearest
}

# The trunk keeps its cells and wires through every later repair. Its nets
# get the narrowest wide wires that the layers allow, 0.12 um on M4 and M5 and
# 0.16 um on M6 and M7, five times the default, since the router falls back to
# default wires for any other width.
create_ndr -name clock_trunk -width {M4:M5 0.12 M6:M7 0.16} -spacing {M4:M7 0.072}
foreach net $::trunk_nets {
  if {[string match clock_tap_* [$net getName]]} continue
  assign_ndr -ndr clock_trunk -net [$net getName]
}
foreach inst $::trunk_cells {
  set_dont_touch [$inst getName]
}
puts "Clock trunk: [llength $::trunk_cells] cells, taps at [join $tap_heights {, }] um"

# GATED BRANCHES
# The trees behind the clock gates are built first and stand when the flow
# builds the trees below the taps, which then balance the gated registers
# with the rest. Built in the same call as the taps, the gated branches came
# out 60 to 80 ps late.
set gated {}
foreach tap $taps {
  foreach iterm [[lindex $tap 1] getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^ICG} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      lappend gated [[[$inst findITerm GCLK] getNet] getName]
    }
  }
}
set gate_args {}
foreach {option value} $::env(CTS_ARGS) {
  if {$option ne "-clk_nets"} {
    lappend gate_args $option $value
  }
}
clock_tree_synthesis {*}$gate_args -clk_nets $gated
