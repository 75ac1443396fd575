# Release 1.1: the change lists of eco/ on the top's routed base, against the
# RTL, model and bench with the release's patches (make eco-rtl)
design = "build/eco/qos_regulator.json"

[files]
synth = "build/synth/qos_regulator_eco/qos_regulator.v"
def = "build/flow/qos_regulator/results/asap7/qos_regulator/eco/6_final.def"
gds = "build/flow/qos_regulator/results/asap7/qos_regulator/eco/6_final.gds"

[frozen]
start = "build/flow/qos_regulator/results/asap7/qos_regulator/base/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "a release after the base changes metal and via masks alone"

# The release moves one version bit from one tie cell to the other, and the
# other takes that cell's open net
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2
