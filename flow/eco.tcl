# METAL-ONLY ECO
# Opens the routed base database, applies each change list of ECO_CHANGES,
# and routes again the nets whose pins the lists changed. Cells keep their
# places; a list may only rewire pins and make or remove nets.
# The stage loads no wire values: with them and no timing, the router's
# calls below left over 1,000 violations on release 1.4's partition.
read_db $::env(ECO_BASE_DB)
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
# The changed nets are routed against the layers' whole capacity, since the
# base's wires are in place. With the flow's reserve of a quarter, the global
# router found overflow around the partition's register slave and moved the
# routes of nets that the lists did not change.
set_global_routing_layer_adjustment $::env(ECO_SIGNAL_LAYERS) 0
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

# Every other net's wire is marked fixed while the router works, so that it
# routes the changed nets around the base's wires and moves none of them.
# Left free, it moved 60 nets beside the 40 that an early list of release 1.4
# changed.
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getName] in $changed || [$net getWire] eq "NULL"} continue
  lappend held $net [$net getWireType]
  $net setWireType FIXED
}

# The router ends a call when its count of violations stops falling, and a
# further call goes on from its wires.
for {set call 1} {$call <= 5} {incr call} {
  detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) \
    -top_routing_layer $::env(ECO_TOP_LAYER) -droute_end_iter 64 -verbose 1
  set violations [detailed_route_num_drvs]
  puts "ECO: detailed route call $call left $violations violations"
  if {$violations == 0} break
}
if {$violations != 0} {
  utl::error FLW 952 "ECO: detailed route left $violations violations."
}
foreach {net type} $held {
  $net setWireType $type
}

write_db $::env(ECO_OUT)
