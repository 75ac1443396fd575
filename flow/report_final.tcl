# TIMING AFTER ROUTING
# Propagated clocks, wires extracted from the routed layout, port budgets
# against the routed tree's mean arrival.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(REPORT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

set report [open $::env(REPORT_OUT) w]
foreach corner {slow fast} {
  puts $report "$corner"
  puts $report "  setup_wns_ps [format %.1f [worst_slack -max -corner $corner]]"
  puts $report "  setup_tns_ps [format %.1f [total_negative_slack -max -corner $corner]]"
  puts $report "  hold_wns_ps [format %.1f [worst_slack -min -corner $corner]]"
  puts $report "  hold_tns_ps [format %.1f [total_negative_slack -min -corner $corner]]"
}
close $report

foreach corner {slow fast} {
  report_clock_latency -corner $corner -digits 1 >> $::env(REPORT_OUT)
  report_clock_skew -corner $corner -digits 1 >> $::env(REPORT_OUT)
}
report_checks -corner slow -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 >> $::env(REPORT_OUT)
report_checks -corner fast -path_delay min -group_path_count 3 -digits 1 >> $::env(REPORT_OUT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORT_OUT)
