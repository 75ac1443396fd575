# SIGN-OFF PARASITICS
# The router's own extraction read the partition's setup 6.3 ps worse than
# sign-off's on the same layout (release 1.2), so the final SPEF comes from
# OpenROAD's extraction with the kit's rules, as sign-off's does. The cut
# layers take the platform's via resistances, which the technology LEF lacks.
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

set tech [ord::get_db_tech]
set cuts 0
set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc] \n] {
  if {[regexp {^set_layer_rc -via (V\d+) -resistance (\S+)} $line -> layer kohms]} {
    [$tech findLayer $layer] setResistance [expr {1000.0 * $kohms}]
    incr cuts
  }
}
close $rc
if {$cuts < 7} {
  puts "Error: only $cuts via resistances in the platform's RC settings"
  exit 1
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
