# Release 1.4: the change list of eco/ on the partition's routed base, against
# the RTL, model and bench with the release's patches (make eco-rtl)
design = "build/eco/qos_port.json"

[files]
synth = "build/synth/qos_port_eco/qos_port.v"
def = "build/flow/qos_port/results/asap7/qos_port/eco/6_final.def"
gds = "build/flow/qos_port/results/asap7/qos_port/eco/6_final.gds"

[frozen]
start = "build/flow/qos_port/results/asap7/qos_port/base/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_15_flop"]
reason = "a release after the base changes metal and via masks alone; the spare flop that holds STATUS.DROP_SEEN joins a leaf of the control registers' clock tree"

# Power on the workload at no more than the base's goal
[[goal]]
figure = "power_mw"
max = 21.81

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# The nets that the change list gives a new pin or takes one from
[[goal]]
figure = "nets_rerouted"
max = 44
