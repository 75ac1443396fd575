# Release 1.4: the change list of eco/ on the top's routed base, with the
# partition's ECO, against the RTL, model and bench with the release's patches
# (make eco-rtl)
design = "build/eco/qos_regulator.json"

[files]
synth = "build/synth/qos_regulator_eco/qos_regulator.v"
def = "build/flow/qos_regulator/results/asap7/qos_regulator/eco/6_final.def"
gds = "build/flow/qos_regulator/results/asap7/qos_regulator/eco/6_final.gds"

[frozen]
start = "build/flow/qos_regulator/results/asap7/qos_regulator/base/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "a release after the base changes metal and via masks alone"

# The partition's ECO, placed eight times. Its abstract is the base's: the
# ECO changes no pin or blockage.
[[macro]]
name = "qos_port"
lef = "build/flow/qos_port/views/qos_port.lef"
gds = "build/flow/qos_port/results/asap7/qos_port/eco/6_final.gds"
lib = { slow = "build/flow/qos_port/views-eco/qos_port_slow.lib", typical = "build/flow/qos_port/views-eco/qos_port_typical.lib", fast = "build/flow/qos_port/views-eco/qos_port_fast.lib" }
report = "build/signoff/qos_port-eco/report.json"

# Three version bits move each from one tie cell to the other, and the other
# takes that cell's open net
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 6
