# LINK CLOCK
create_clock -name link_clk -period 1000 [get_ports link_clk]
set_clock_uncertainty -setup 30 [get_clocks link_clk]
set_clock_uncertainty -hold 8 [get_clocks link_clk]

source constraints/ocv.sdc
source constraints/qos_port.macro.sdc

source constraints/qos_port.ports.sdc

# SCAN
# Placement and repair read this file: scan_en is left free and the chains are
# timed at the functional clock, so that shift paths get hold repair and the
# enable gets a buffer tree. The sign-off modes hold scan_en by case analysis.
set_input_delay {*}$link -max 350 [get_ports {scan_en scan_in*}]
set_input_delay {*}$link -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$link -max 350 [get_ports scan_out*]
set_output_delay {*}$link -min 0 [get_ports scan_out*]
