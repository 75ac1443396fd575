# PARTITION VIEWS
# One view a session: with several corners loaded, every timing view would
# take the slow corner's clock-to-output, which hides hold misses at the top.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

if {$::env(VIEW_CORNER) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/qos_port.lef
  exit
}

# The constraints hold no driving cell, which write_timing_model would count
# into every arc. Clocks are propagated through the routed tree, so the
# clock-to-output arcs carry the partition's insertion delay.
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_timing_model -library_name qos_port_$::env(VIEW_CORNER) $::env(VIEW_DIR)/qos_port_$::env(VIEW_CORNER).lib
