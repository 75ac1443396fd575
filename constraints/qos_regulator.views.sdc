# LINK CLOCK
create_clock -name link_clk -period 1000 [get_ports link_clk]
set_clock_uncertainty -setup 30 [get_clocks link_clk]
set_clock_uncertainty -hold 8 [get_clocks link_clk]

# FABRIC CLOCK
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

source constraints/ocv.sdc

# MODE
# The top's timing views are written in the functional mode.
set_case_analysis 0 [get_ports scan_en]

# The views carry no boundary driver or load, because the chip's own cells
# drive and load the top's pins there.
