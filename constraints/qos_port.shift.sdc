# LINK CLOCK
# The tester drives the clock at 100 MHz during shift.
create_clock -name link_clk -period 10000 [get_ports link_clk]
set_clock_uncertainty -setup 30 [get_clocks link_clk]
set_clock_uncertainty -hold 8 [get_clocks link_clk]

source constraints/ocv.sdc
source constraints/qos_port.macro.sdc

# MODE
# Shift mode: every scan flop takes its chain input.
set_case_analysis 1 [get_ports scan_en]

source constraints/qos_port.ports.sdc

# SCAN
set_input_delay {*}$link -max 2000 [get_ports scan_in*]
set_input_delay {*}$link -min 0 [get_ports scan_in*]
set_output_delay {*}$link -max 2000 [get_ports scan_out*]
set_output_delay {*}$link -min 0 [get_ports scan_out*]
