# SETTINGS
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set net_name $::env(SPREAD_NET)
set supply_v 0.7
set limit_pct [setting SPREAD_LIMIT_PCT 1.9]
set partition_mw $::env(SPREAD_PARTITION_MW)
set out [open $::env(SPREAD_OUT) w]

proc give_up {text} {
  global out
  puts "FAIL ir_spread: $text"
  puts $out "ir_spread - FAIL"
  close $out
  exit 1
}
foreach path [concat $::env(SPREAD_LEFS) [list $::env(SPREAD_DEF) $::env(SPREAD_POWER) $::env(SPREAD_SOURCES)]] {
  if {![file readable $path]} {
    give_up "$path is missing"
  }
}

# DESIGN
foreach lef $::env(SPREAD_LEFS) {
  read_lef $lef
}
set sink_lef $::env(SPREAD_DIR)/spread_sink_$net_name.lef
set lef [open $sink_lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
puts $lef "MACRO SPREAD_SINK\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE 0.4 BY 0.4 ;"
puts $lef "  PIN $net_name\n    DIRECTION INOUT ;\n    USE [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}] ;"
puts $lef "    PORT\n      LAYER M7 ;\n        RECT 0 0 0.4 0.4 ;\n    END\n  END $net_name\nEND SPREAD_SINK\nEND LIBRARY"
close $lef
read_lef -library $sink_lef
read_def $::env(SPREAD_DEF)
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set net [$block findNet $net_name]

# Wire and via resistance from the platform's estimates, per square of each
# metal at its least width and per cut of each via. M8 and M9 have none
# there, and are taken at M7's figure.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_text [read $rc_file]
close $rc_file
set sheet [dict create]
foreach {match kind name kohms} [regexp -all -inline -line {^set_layer_rc -(layer|via) (\S+) -resistance (\S+)} $rc_text] {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    give_up "setRC.tcl names $name, which the technology lacks"
  }
  if {$kind eq "layer"} {
    set ohms [expr {$kohms * 1e3 * [ord::dbu_to_microns [$layer getWidth]]}]
  } else {
    set ohms [expr {$kohms * 1e3}]
  }
  dict set sheet $name $ohms
}
if {![dict exists $sheet M7] || ![dict exists $sheet V7]} {
  give_up "no M7 or V7 resistance in setRC.tcl"
}
foreach name {M8 M9} {
  dict set sheet $name [dict get $sheet M7]
}
if {![dict exists $sheet V8]} {
  dict set sheet V8 [dict get $sheet V7]
}
dict for {name ohms} $sheet {
  [$tech findLayer $name] setResistance $ohms
}
puts "resistance: $sheet"

# SINK CELL
# A partition draws its current through the top's M7 straps wherever they
# cross it, so each partition's power is spread over cells with one pin on an
# M7 strap, 5.4 um apart along every strap of the net over the partition.
set m7 [$tech findLayer M7]
set m9 [$tech findLayer M9]
set sink [$db findMaster SPREAD_SINK]
set pin_size [ord::microns_to_dbu 0.4]

# POWER
# Each top cell's power from the sign-off's own run on the workload.
set watts [dict create]
set power_file [open $::env(SPREAD_POWER)]
gets $power_file
while {[gets $power_file line] >= 0} {
  set fields [split $line "\t"]
  if {[llength $fields] < 6} {
    give_up "unparsed line in $::env(SPREAD_POWER): $line"
  }
  dict set watts [lindex $fields 0] [lindex $fields 5]
}
close $power_file

set straps {}
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $m7} continue
    lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}

set step [ord::microns_to_dbu 5.4]
set partitions 0
set partition_names [dict create]
set sinks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "qos_port"} continue
  incr partitions
  dict set partition_names [$inst getName] 1
  set box [$inst getBBox]
  set own {}
  foreach strap $straps {
    lassign $strap x0 x1 y0 y1
    if {$x1 <= [$box xMin] || $x0 >= [$box xMax] || $y1 <= [$box yMin] || $y0 >= [$box yMax]} continue
    set x [expr {($x0 + $x1 - $pin_size) / 2}]
    for {set y [expr {max($y0, [$box yMin]) + $step / 2}]} {$y + $pin_size < min($y1, [$box yMax])} {incr y $step} {
      set cell [odb::dbInst_create $block $sink "spread_[$inst getName]_[llength $own]"]
      $cell setLocation $x $y
      $cell setPlacementStatus FIRM
      [$cell findITerm $net_name] connect $net
      lappend own $cell
    }
  }
  if {![llength $own]} {
    give_up "no M7 strap of $net_name crosses [$inst getName]"
  }
  foreach cell $own {
    lappend sinks [list $cell [expr {$partition_mw * 1e-3 / [llength $own]}]]
  }
  # The partition itself draws nothing now: its power is in the sinks.
  dict set watts [$inst getName] 0.0
}
if {$partitions != 8} {
  give_up "found $partitions partitions, not 8"
}

set scene [sta::cmd_scene]
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    set power [dict get $watts $name]
    psm::set_inst_power $inst $scene $power
    set total [expr {$total + $power}]
  }
}
foreach entry $sinks {
  lassign $entry cell power
  psm::set_inst_power $cell $scene $power
  set total [expr {$total + $power}]
}

# SOURCES
# The bump feed points of the sign-off configuration, as 1 um squares on M9.
set sources_file [open $::env(SPREAD_SOURCES)]
set text [read $sources_file]
close $sources_file
if {![regexp "sources\\.$net_name = (\\\[\[^\n\]*\\\])" $text -> list_text]} {
  give_up "no sources.$net_name in $::env(SPREAD_SOURCES)"
}
set points [regexp -all -inline {\[\"M9\", ([0-9.]+), ([0-9.]+)\]} $list_text]
if {![llength $points]} {
  give_up "no M9 points in sources.$net_name"
}
# The grid generator makes the M9 straps the net's pins, and the solver would
# feed the net over all of them, so they become plain wires first.
set half [ord::microns_to_dbu 0.5]
set bterm [lindex [$net getBTerms] 0]
set wire [odb::dbSWire_create $net ROUTED]
foreach pin [$bterm getBPins] {
  foreach box [$pin getBoxes] {
    odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
  }
  odb::dbBPin_destroy $pin
}
set bpin [odb::dbBPin_create $bterm]
foreach {match x y} $points {
  set cx [ord::microns_to_dbu $x]
  set cy [ord::microns_to_dbu $y]
  odb::dbBox_create $bpin $m9 [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
}
$bpin setPlacementStatus FIRM

# ANALYSIS
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage $supply_v }
  if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}
set voltages $::env(SPREAD_DIR)/$net_name.voltage.csv
analyze_power_grid -net $net_name -voltage_file $voltages
if {![file readable $voltages]} {
  give_up "no voltage file was written"
}

# RESULTS
# The worst drop among the top's own cells and among the sinks, which stand
# for the partitions' supply pins.
set worst_cell 0.0
set worst_sink 0.0
set worst_cell_name ""
set worst_sink_name ""
set voltage_file [open $voltages]
gets $voltage_file
while {[gets $voltage_file line] >= 0} {
  lassign [split $line ","] name terminal layer x y volts
  set drop [expr {$net_name eq "VDD" ? $supply_v - $volts : $volts}]
  if {[string match spread_* $name]} {
    if {$drop > $worst_sink} { set worst_sink $drop; set worst_sink_name "$name ($x, $y)" }
  } elseif {[dict exists $partition_names $name]} {
    continue
  } elseif {$drop > $worst_cell} {
    set worst_cell $drop
    set worst_cell_name "$name ($x, $y)"
  }
}
close $voltage_file
if {$worst_sink_name eq "" || $worst_cell_name eq ""} {
  give_up "the voltage file holds no sink or no cell"
}

set worst [expr {max($worst_cell, $worst_sink)}]
set pct [expr {100.0 * $worst / $supply_v}]
puts [format "%s: %.1f mW, %d sinks; top cells %.2f mV at %s; partition pins %.2f mV at %s" \
  $net_name [expr {$total * 1e3}] [llength $sinks] [expr {$worst_cell * 1e3}] $worst_cell_name \
  [expr {$worst_sink * 1e3}] $worst_sink_name]
set verdict [expr {$pct <= $limit_pct ? "PASS" : "FAIL"}]
puts [format "%s ir_spread_%s_pct %.3f <= %s" $verdict $net_name $pct $limit_pct]
puts $out [format "ir_spread_%s_pct %.4f %s" $net_name $pct $verdict]
puts $out complete
close $out
exit [expr {$verdict eq "PASS" ? 0 : 1}]
