# LINK CLOCK
create_clock -name link_clk -period 1000 [get_ports link_clk]
set_clock_uncertainty -setup 30 [get_clocks link_clk]
set_clock_uncertainty -hold 8 [get_clocks link_clk]

source constraints/ocv.sdc
source constraints/qos_port.macro.sdc

# MODE
# The partition's timing views are written in the functional mode.
set_case_analysis 0 [get_ports scan_en]

# The views carry no boundary driver or load, because the top's own cells
# drive and load the partition's pins there.
