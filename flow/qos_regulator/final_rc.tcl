# UPPER METAL RESISTANCE
# Values of the kit's extraction rules, in the platform's kohm per um: the
# straps have 8.4 ohm/um on M8 and 8.9 ohm/um on M9.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
