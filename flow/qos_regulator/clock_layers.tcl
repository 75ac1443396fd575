# TRUNK LAYERS
# The trunk's nets reach no register or partition clock pin, and go on M6 and
# M7, whose resistance is about 12 ohm/um against 19 on M5 and 20 on M4.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
source [file dirname [info script]]/../repair_hook.tcl
