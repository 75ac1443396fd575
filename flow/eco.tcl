# METAL-ONLY ECO
# Opens the routed base database, applies each change list of ECO_CHANGES,
# and routes again the nets whose pins the lists changed. Cells keep their
# places; a list may only rewire pins and make or remove nets.
read_db $::env(ECO_BASE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ECO_SIGNAL_LAYERS) 0.25
set block [ord::get_db_block]

source [file join [file dirname [info script]] net_pins.tcl]

set cells_before [llength [$block getInsts]]
set before [net_pins $block]
global_route -start_incremental

# CHANGE LISTS
foreach change $::env(ECO_CHANGES) {
  puts "ECO: applying $change"
  source $change
}

if {[llength [$block getInsts]] != $cells_before} {
  utl::error FLW 950 "ECO: the change lists added or removed cells."
}
set after [net_pins $block]
lassign [changed_nets $before $after] changed removed
if {[llength $changed] == 0 && [llength $removed] == 0} {
  utl::error FLW 951 "ECO: the change lists changed no net."
}

# REROUTE
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "ECO: net $name now [join [dict get $after $name] { }]"
}
foreach name $removed {
  puts "ECO: net $name removed"
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) \
  -top_routing_layer $::env(ECO_TOP_LAYER) -verbose 1

write_db $::env(ECO_OUT)
