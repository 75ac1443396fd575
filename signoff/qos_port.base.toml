# The partition's base layout, from the RTL as it stands
design = "designs/qos_port.json"

[files]
synth = "build/synth/qos_port/qos_port.v"
def = "build/flow/qos_port/results/asap7/qos_port/base/6_final.def"
gds = "build/flow/qos_port/results/asap7/qos_port/base/6_final.gds"

# Power on the workload at no more than release 1.2's (run R3)
[[goal]]
figure = "power_mw"
max = 21.81
