# LINK CLOCK
set link_period 1000
create_clock -name link_clk -period $link_period [get_ports link_clk]
set_clock_uncertainty -setup 30 [get_clocks link_clk]
set_clock_uncertainty -hold 8 [get_clocks link_clk]

# FABRIC CLOCK
set fabric_period 2000
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

source constraints/ocv.sdc

# MODE
# Functional mode: scan shift is off.
set_case_analysis 0 [get_ports scan_en]

source constraints/qos_regulator.ports.sdc
source constraints/qos_regulator.crossings.sdc

# SCAN
# The chain ends sit on the west edge beside the network ports, so they keep
# the network and AHB budgets in this mode.
set link_scan_budget 450
set fabric_scan_budget 1000
source constraints/qos_regulator.scan.sdc
