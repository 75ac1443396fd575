# The top's base layout, from the RTL as it stands
design = "designs/qos_regulator.json"

[files]
synth = "build/synth/qos_regulator/qos_regulator.v"
def = "build/flow/qos_regulator/results/asap7/qos_regulator/base/6_final.def"
gds = "build/flow/qos_regulator/results/asap7/qos_regulator/base/6_final.gds"
