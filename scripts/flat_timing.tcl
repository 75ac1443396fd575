# FLAT TIMING ACROSS THE HIERARCHY
# One corner and one mode a session, because a session with several corners
# mixes their clock latencies. Every partition copy gets the partition's own
# parasitics under its instance path.
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_PORT_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design qos_regulator

set copies {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] eq "qos_port"} {
    lappend copies [get_name $inst]
  }
}
set copies [lsort $copies]
if {[llength $copies] != 8} {
  puts "FAIL flat: [llength $copies] partition instances linked, 8 expected"
  exit 1
}

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
foreach copy $copies {
  read_spef -path $copy $::env(FLAT_PORT_SPEF)
}

# CONSTRAINTS
# The port budgets then count from the mean clock arrival of every flop of the
# chip, the partitions' included, where the top's own run counts its own flops
# alone. The partition's macro derate is part of the partition's constraints,
# which the top's SDC does not carry.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_propagated_clock [all_clocks]

# COVERAGE
# An annotation gap or an unclocked register would make the slack look
# better than it is, so both end the run. Drivers without a load and tie
# cells carry no timing and are not counted.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "FAIL flat: no parasitic annotation summary"
  exit 1
}
set unannotated {}
foreach {line name} [regexp -all -inline -line {^ (\S+)$} $annotation] {
  set pattern $name
  if {![string match {*\\\[*} $name]} {
    set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $name]
  }
  set pin [get_pins -quiet $pattern]
  if {$pin eq ""} {
    set pin [get_ports -quiet $pattern]
  }
  # A bit of a bus port is found by its bus name. One that reaches no cell
  # has no wire, so the extraction writes no net for it.
  if {$pin eq "" && [set port [get_ports -quiet $name]] ne ""} {
    if {![llength [get_fanout -from $port -flat -endpoints_only]]} continue
    set pin $port
  }
  if {$pin eq ""} {
    lappend unannotated $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
      && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} continue
  if {[get_ports -quiet $pattern] eq "" && [regexp {^TIE} [get_property [get_cells -of_objects $pin] ref_name]]} continue
  lappend unannotated $name
}
puts "unannotated drivers with loads: [llength $unannotated] [lrange $unannotated 0 9]"

# Spare flops clock from a tie by design, and are listed apart.
with_output_to_variable unclocked_text { check_setup -verbose -no_clock }
puts $unclocked_text
set unclocked 0
set spare_flops 0
foreach {line pin} [regexp -all -inline -line {^\s+(\S+)$} $unclocked_text] {
  if {[regexp {(^|/)spare_\d+_flop/CLK$} $pin]} {
    incr spare_flops
  } else {
    incr unclocked
  }
}
if {[regexp {There (?:is|are) (\d+) unclocked} $unclocked_text -> listed] && $listed != $unclocked + $spare_flops} {
  puts "FAIL flat: $listed unclocked pins reported, [expr {$unclocked + $spare_flops}] read"
  exit 1
}

# SLACK
set setup_wns [expr {[worst_slack -max] * 1.0}]
set setup_tns [expr {[total_negative_slack -max] * 1.0}]
set hold_wns [expr {[worst_slack -min] * 1.0}]
set hold_tns [expr {[total_negative_slack -min] * 1.0}]

set report [open $::env(FLAT_OUT) w]
puts $report "corner $corner mode $mode"
puts $report "setup_wns_ps [format %.1f $setup_wns]"
puts $report "setup_tns_ps [format %.1f $setup_tns]"
puts $report "hold_wns_ps [format %.1f $hold_wns]"
puts $report "hold_tns_ps [format %.1f $hold_tns]"
puts $report "unannotated_drivers [llength $unannotated]"
puts $report "partially_annotated_drivers $partial"
puts $report "unclocked_registers $unclocked"
puts $report "spare_flops $spare_flops"
close $report

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1
