lassign $argv top file_list sdc out_dir
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The first file sets the time unit, so the macro's Liberty (in ns) comes last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# SOURCES
set channel [open $file_list]
set sources [split [string trim [read $channel]] "\n"]
close $channel
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  set boxes $::env(SYNTH_BLACKBOXES)
}
set options {}
foreach box $boxes {
  lappend options -blackbox $box
}
foreach folder $::env(SYNTH_INCLUDE) {
  lappend options -include $folder
}
read_rtl -top $top {*}$options {*}$sources

# REGISTERS
# Registers keep their names and polarity, and constant or equal ones stay, so
# that the equivalence check and the sign-off's register check pair them one to
# one with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/$top.v
