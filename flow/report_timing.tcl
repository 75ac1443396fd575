# TIMING AFTER PLACEMENT
# Ideal clocks, wires estimated from the placement, OCV from the mode's SDC.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report [open $::env(REPORT_OUT) w]
foreach corner {slow fast} {
  puts $report "$corner"
  puts $report "  setup_wns_ps [format %.1f [worst_slack -max -corner $corner]]"
  puts $report "  setup_tns_ps [format %.1f [total_negative_slack -max -corner $corner]]"
  puts $report "  hold_wns_ps [format %.1f [worst_slack -min -corner $corner]]"
  puts $report "  hold_tns_ps [format %.1f [total_negative_slack -min -corner $corner]]"
}
close $report

report_checks -corner slow -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 >> $::env(REPORT_OUT)
report_checks -corner fast -path_delay min -group_path_count 3 -digits 1 >> $::env(REPORT_OUT)

# CHECKS
# An unconstrained endpoint, an illegal placement or an open supply net stops
# the flow here. Constraints that match nothing show in the log as STA
# warnings, which the Makefile looks for. The spare flops clock from a tie by
# design, so their clock pins alone may go unclocked.
set faults {}
with_output_to_variable setup_text {
  check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -unconstrained_endpoints \
    -loops -generated_clocks -clock_gating
}
if {[string trim $setup_text] ne ""} {
  puts $setup_text
  lappend faults constraints
}
with_output_to_variable clock_text {
  check_setup -verbose -no_clock
}
set spare_flops [regexp -all -line {^\s+spare_\d+_flop/CLK$} $clock_text]
set listed [regexp -all -line {^\s+\S+$} $clock_text]
if {$listed != $spare_flops
    || [regexp {There (?:is|are) (\d+) unclocked} $clock_text -> unclocked] && $unclocked != $spare_flops} {
  puts $clock_text
  lappend faults clocks
}
puts "spare flops clocked from a tie: $spare_flops"
if {[catch {check_placement -verbose} message]} {
  puts $message
  lappend faults placement
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts $message
    lappend faults "grid $net"
  }
}
if {[llength $faults]} {
  puts "FLOW CHECK FAIL: [join $faults {, }]"
  exit 1
}
puts "FLOW CHECK PASS"
