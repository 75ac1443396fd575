# TIMING AFTER ROUTING
# One mode and one corner a session, on the final DEF and SPEF, with
# propagated clocks and port budgets against the routed tree's mean arrival,
# as sign-off times them. OpenROAD runs it, since the reference register of
# the port budgets is the one nearest the mean: the router's timer chose
# others, up to 27 ps later at TT, and OpenSTA on the netlist one 1.2 ps
# earlier at the top.
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
foreach lef $::env(REPORT_LEFS) {
  read_lef $lef
}
read_def $::env(REPORT_DEF)
read_spef $::env(REPORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

set report [open $::env(REPORT_OUT) w]
puts $report "$::env(REPORT_MODE) $::env(REPORT_CORNER)"
puts $report "  setup_wns_ps [format %.1f [worst_slack -max]]"
puts $report "  setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $report "  hold_wns_ps [format %.1f [worst_slack -min]]"
puts $report "  hold_tns_ps [format %.1f [total_negative_slack -min]]"
close $report

set paths [file rootname $::env(REPORT_OUT)].paths
report_clock_latency -digits 1 > $paths
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 >> $paths
report_checks -path_delay min -group_path_count 3 -digits 1 >> $paths
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths
