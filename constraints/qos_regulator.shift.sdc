# LINK CLOCK
# The tester drives both clocks at 100 MHz during shift.
set link_period 10000
create_clock -name link_clk -period $link_period [get_ports link_clk]
set_clock_uncertainty -setup 30 [get_clocks link_clk]
set_clock_uncertainty -hold 8 [get_clocks link_clk]

# FABRIC CLOCK
set fabric_period 10000
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

source constraints/ocv.sdc

# MODE
# Shift mode: every scan flop takes its chain input.
set_case_analysis 1 [get_ports scan_en]

source constraints/qos_regulator.ports.sdc
source constraints/qos_regulator.crossings.sdc

# SCAN
set link_scan_budget 2000
set fabric_scan_budget 2000
source constraints/qos_regulator.scan.sdc
