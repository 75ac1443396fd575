# ROUTED HOLD TRIM AND REPAIR
# Global route reads some long wires up to 25 ps slower than extraction does
# (the network requests into the crossbar's pin stages, release 1.3, runs T22
# to T27), so their hold comes out short after routing, while other hold
# cells turn out not to be needed. On the routed wires, extracted as sign-off
# extracts them, the hold buffers that sign-off does not need are taken out,
# and hold is then repaired to ROUTED_HOLD_MARGIN. Each step routes again
# only the nets whose pins it changed, with every other cell locked.
source [file join [file dirname [info script]] net_pins.tcl]
source [file join [file dirname [info script]] repair_hook.tcl]
# The flow sources this file inside a proc, so what the procs share is global.
set ::block [ord::get_db_block]
set block $::block
set ::work $::env(RESULTS_DIR)/hold_eco
set ::scripts [file dirname [info script]]
file mkdir $::work

proc read_routed_parasitics {name} {
  global work scripts
  write_def $work/$name.def
  set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  exec env PLATFORM_DIR=$::env(PLATFORM_DIR) EXTRACT_LEFS=$lefs EXTRACT_DEF=$work/$name.def \
    EXTRACT_SPEF=$work/$name.spef openroad -no_splash -threads $::env(NUM_CORES) -exit \
    [file join $scripts extract.tcl] > $work/$name.log 2>@1
  read_spef $work/$name.spef
  set_propagated_clock [all_clocks]
}

proc reroute {before label} {
  global block
  lassign [changed_nets $before [net_pins $block]] changed removed
  foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Routed hold $label: [llength $changed] nets changed, [llength $removed] removed"
  global_route -end_incremental
  if {[llength $changed] || [llength $removed]} {
    detailed_route {*}$::all_args
  }
}

proc place_new_cells {placed} {
  foreach inst $placed {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# TRIM
# A hold buffer may go if hold through it, less its own delay, keeps
# ROUTED_TRIM_MARGIN at both corners and setup through it has 10 ps. The
# buffers of one chain share their paths, so each round takes out at most
# one of a chain, the one with the most delay, and the next round judges the
# chain again on the new wires.
proc chain_head {inst} {
  while 1 {
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^hold\d+$} [$driver getName]]} {
      return [$inst getName]
    }
    set inst $driver
  }
}

for {set round 1} {$round <= $::env(ROUTED_TRIM_ROUNDS)} {incr round} {
  read_routed_parasitics trim_$round
  set chosen [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^hold\d+$} $name]} continue
    set output [get_pins $name/Y]
    set delay ""
    foreach edge [get_timing_edges -from [get_pins $name/A] -to $output] {
      foreach property {delay_min_rise delay_min_fall} {
        set value [get_property $edge $property]
        if {$delay eq "" || $value < $delay} {
          set delay $value
        }
      }
    }
    if {[get_property $output slack_min] - $delay < $::env(ROUTED_TRIM_MARGIN)
        || [get_property $output slack_max] < 10} continue
    set head [chain_head $inst]
    if {![dict exists $chosen $head] || [lindex [dict get $chosen $head] 1] < $delay} {
      dict set chosen $head [list $name $delay]
    }
  }
  set surplus {}
  foreach entry [dict values $chosen] {
    lappend surplus [lindex $entry 0]
  }
  puts "Routed hold trim, round $round: [llength $surplus] hold buffers taken out"
  if {![llength $surplus]} break
  set before [net_pins $block]
  global_route -start_incremental
  remove_buffers {*}$surplus
  reroute $before trim
}

# REPAIR
read_routed_parasitics repair
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
  }
}
set before [net_pins $block]
global_route -start_incremental
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -setup_margin 0 -hold_margin $::env(ROUTED_HOLD_MARGIN) {*}$::hold_repair_args
set_dont_use $::env(HOLD_CELLS)
place_new_cells $placed
reroute $before repair
