# The top's base layout, from the RTL as it stands
design = "designs/qos_regulator.json"

[files]
synth = "build/synth/qos_regulator/qos_regulator.v"
def = "build/flow/qos_regulator/results/asap7/qos_regulator/base/6_final.def"
gds = "build/flow/qos_regulator/results/asap7/qos_regulator/base/6_final.gds"

# The partition's base, hardened once and placed eight times
[[macro]]
name = "qos_port"
lef = "build/flow/qos_port/views/qos_port.lef"
gds = "build/flow/qos_port/results/asap7/qos_port/base/6_final.gds"
lib = { slow = "build/flow/qos_port/views/qos_port_slow.lib", typical = "build/flow/qos_port/views/qos_port_typical.lib", fast = "build/flow/qos_port/views/qos_port_fast.lib" }
report = "build/signoff/qos_port-base/report.json"
