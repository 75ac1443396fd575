# PARTITION VIEWS
# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The top times the clock from its own tree, so the views hold no source
# latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name qos_port_$::env(VIEW_CORNER) $::env(VIEW_DIR)/qos_port_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/qos_port.lef
}
