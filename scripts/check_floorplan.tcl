set utilization_target 0.53
set utilization_tolerance 0.03
set aspect_target 2.0
set aspect_tolerance 0.02
set macro_count 9
set chain_count 4
set chain_limit 1500
set top_routing_layer M6

set failures 0
proc fail {rule text} {
  global failures
  puts "FAIL $rule: $text"
  incr failures
}
proc pass {rule text} {
  puts "PASS $rule: $text"
}

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
proc um {value} {
  ord::dbu_to_microns $value
}
set core [$block getCoreArea]
set die [$block getDieArea]

# UTILIZATION
# Standard cells, taps and macros over the core.
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + [um [$box getDX]] * [um [$box getDY]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$cell_area / $core_area}]
set text [format "%.1f%% of the core, target %.0f%% within %.0f points" [expr {100 * $utilization}] \
  [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}]]
if {abs($utilization - $utilization_target) <= $utilization_tolerance} {
  pass utilization $text
} else {
  fail utilization $text
}

# OUTLINE
set aspect [expr {double([$core dx]) / [$core dy]}]
set text [format "core %.2f x %.2f um, width over height %.3f" [um [$core dx]] [um [$core dy]] $aspect]
if {abs($aspect - $aspect_target) <= $aspect_target * $aspect_tolerance} {
  pass outline $text
} else {
  fail outline $text
}

# MACROS
# One row on the south edge of the core, all in R180, queue banks west to east
# with the low half first, and the tag table last.
set orients [lsort -unique [lmap inst $macros {$inst getOrient}]]
set bottoms [lsort -unique [lmap inst $macros {[$inst getBBox] yMin}]]
set row [lmap entry [lsort -integer -index 1 [lmap inst $macros {list $inst [[$inst getBBox] xMin]}]] {lindex $entry 0}]
set names [lmap inst $row {$inst getName}]
if {[llength $macros] != $macro_count} {
  fail macros "[llength $macros] macros, expected $macro_count"
} elseif {$orients ne "R180"} {
  fail macros "orientations $orients, expected R180 only"
} elseif {[llength $bottoms] != 1 || [lindex $bottoms 0] != [$core yMin]} {
  fail macros "not in one row on the south edge of the core"
} elseif {![regexp {tag} [lindex $names end]]} {
  fail macros "the tag table does not close the row: $names"
} else {
  set expected {}
  foreach bank {0 1 2 3} {
    foreach half {lo hi} {
      lappend expected "bank_?$bank.*$half"
    }
  }
  set misplaced {}
  foreach name [lrange $names 0 end-1] pattern $expected {
    if {![regexp $pattern $name]} {
      lappend misplaced $name
    }
  }
  if {[llength $misplaced]} {
    fail macros "out of order: $misplaced"
  } else {
    pass macros "$macro_count in R180 on the south edge, in bank order"
  }
}

# KEEP-OUTS
# The macro row's channels carry only routing: no cell and no row between the
# west edge of bank 0 and the east edge of the core, below the macro tops.
set row_top [$core yMin]
set row_west [$core xMax]
foreach inst $macros {
  set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
  set row_west [expr {min($row_west, [[$inst getBBox] xMin])}]
}
proc in_channels {box} {
  global row_top row_west
  expr {[$box yMin] < $row_top && [$box xMax] > $row_west}
}
set intruders {}
foreach inst $cells {
  if {[in_channels [$inst getBBox]]} {
    lappend intruders [$inst getName]
  }
}
set channel_rows 0
foreach row_object [$block getRows] {
  if {[in_channels [$row_object getBBox]]} {
    incr channel_rows
  }
}
if {[llength $intruders] || $channel_rows} {
  fail keepouts "[llength $intruders] cells and $channel_rows rows in the macro channels, such as [lrange $intruders 0 4]"
} else {
  pass keepouts "no cell and no row in the macro channels"
}

# PIN SIDES
# West: descriptors in, completions out, control, timestamp, scan, clock and
# reset, from north to south. East: issued descriptors, then link completions.
set west_groups {req_in_ cpl_out_ ctl_ ts_ scan_ link_clk link_rst_n}
set east_groups {link_req_ link_cpl_}
proc group_of {name groups} {
  set index 0
  foreach group $groups {
    if {[string match $group* $name]} {
      return $index
    }
    incr index
  }
  return -1
}
set wrong_side {}
set west_pins {}
set east_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  set side ""
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  }
  set east_group [group_of $name $east_groups]
  set west_group [group_of $name $west_groups]
  if {$east_group >= 0 && $side eq "east"} {
    lappend east_pins [list $east_group [$box yMin] $name]
  } elseif {$east_group < 0 && $west_group >= 0 && $side eq "west"} {
    lappend west_pins [list $west_group [$box yMin] $name]
  } else {
    lappend wrong_side $name
  }
}
proc out_of_order {pins} {
  set previous -1
  set late {}
  foreach pin [lsort -integer -decreasing -index 1 $pins] {
    if {[lindex $pin 0] < $previous} {
      lappend late [lindex $pin 2]
    }
    set previous [expr {max($previous, [lindex $pin 0])}]
  }
  return $late
}
set late [concat [out_of_order $west_pins] [out_of_order $east_pins]]
if {[llength $wrong_side]} {
  fail pins "[llength $wrong_side] pins on the wrong side or off the edge, such as [lrange $wrong_side 0 4]"
} elseif {[llength $late]} {
  fail pins "[llength $late] pins out of order, such as [lrange $late 0 4]"
} else {
  pass pins "[llength $west_pins] west and [llength $east_pins] east, in order"
}

# SCAN CHAINS
# Each chain runs from scan_in[n] through SI and QN of scan flops to
# scan_out[n], through any buffers that repair put on the way, and every flop
# is a scan flop on exactly one chain, but the spare flops (spare_N_flop),
# which stand outside the chains. A chain holds about 1,500 flops at most,
# taken as 5% over.
set flops {}
set plain {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[regexp {^spare_\d+_flop$} [$inst getName]]} continue
  if {[string match SDFH* $master]} {
    lappend flops [$inst getName]
  } elseif {[string match DFF* $master]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  fail chains "[llength $plain] flops without scan, such as [lrange $plain 0 4]"
}

# The next stage from a net: the end port, or a scan flop's SI, found through
# any tree of buffers and inverters below the net. A flop's QN also feeds its
# functional loads, so every branch is searched, nearest first.
proc next_stage {net end} {
  set queue [list $net]
  for {set i 0} {$i < [llength $queue]} {incr i} {
    set current [lindex $queue $i]
    if {$end in [lmap bterm [$current getBTerms] {$bterm getName}]} {
      return [list end $current]
    }
    foreach iterm [$current getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop [$iterm getInst]]
      }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && $output ni $queue} {
          lappend queue $output
        }
      }
    }
  }
  return {}
}

set stitched 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set start [$block findBTerm "scan_in\[$chain\]"]
  set end "scan_out\[$chain\]"
  if {$start eq "NULL" || [$block findBTerm $end] eq "NULL"} {
    fail chains "chain $chain has no scan ports"
    continue
  }
  set net [$start getNet]
  set length 0
  set broken ""
  while {1} {
    lassign [next_stage $net $end] kind next
    if {$kind eq "end"} break
    if {$kind eq "" || $length > [llength $flops]} {
      set broken [$net getName]
      break
    }
    incr length
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} {
      set broken "[$next getName]/QN"
      break
    }
  }
  if {$broken ne ""} {
    fail chains "chain $chain breaks at $broken after $length flops"
  } elseif {$length > 1.05 * $chain_limit} {
    fail chains "chain $chain holds $length flops, more than about $chain_limit"
  } else {
    pass chains "chain $chain holds $length flops"
  }
  incr stitched $length
}
if {$stitched != [llength $flops]} {
  fail chains "$stitched flops on chains, [llength $flops] scan flops in the design"
}

# ROUTING LAYERS
# Signals and supplies stay on M6 and below, in the settings and the layout.
set channel [open $::env(CHECK_CONFIG)]
set settings [read $channel]
close $channel
if {![regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $settings -> max_layer]} {
  fail layers "no MAX_ROUTING_LAYER in $::env(CHECK_CONFIG)"
} elseif {$max_layer ne $top_routing_layer} {
  fail layers "MAX_ROUTING_LAYER is $max_layer, expected $top_routing_layer"
} else {
  pass layers "MAX_ROUTING_LAYER is $max_layer"
}
set limit [[[ord::get_db_tech] findLayer $top_routing_layer] getRoutingLevel]
set above {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit} {
        lappend above [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      if {[$layer getRoutingLevel] > $limit} {
        lappend above [$net getName]/[$layer getName]
      }
    }
  }
}
if {[llength $above]} {
  fail layers "shapes above $top_routing_layer: [lsort -unique $above]"
} else {
  pass layers "no pin or supply shape above $top_routing_layer"
}

# A failed rule, or a script error before this point, ends with exit code 1.
if {$failures} {
  puts "CHECK FAIL: $failures rules failed"
  exit 1
}
puts "CHECK PASS"
