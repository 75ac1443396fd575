# LINK CLOCK
create_clock -name link_clk -period 1000 [get_ports link_clk]
set_clock_uncertainty -setup 30 [get_clocks link_clk]
set_clock_uncertainty -hold 8 [get_clocks link_clk]

source constraints/ocv.sdc
source constraints/qos_port.macro.sdc

# MODE
# Functional mode: scan shift is off.
set_case_analysis 0 [get_ports scan_en]

source constraints/qos_port.ports.sdc

# SCAN
# The chains start and end near the west edge, so the ports keep the west
# budget in this mode too.
set_input_delay {*}$link -max 350 [get_ports scan_in*]
set_input_delay {*}$link -min 0 [get_ports scan_in*]
set_output_delay {*}$link -max 350 [get_ports scan_out*]
set_output_delay {*}$link -min 0 [get_ports scan_out*]
