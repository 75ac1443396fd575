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

source constraints/qos_regulator.ports.sdc
source constraints/qos_regulator.crossings.sdc

# NETWORK REQUEST HOLD
# Placement and global route read the network requests' long wires to the
# crossbar's pin stages up to 16 ps slower than extraction does (release 1.3,
# runs T22 and T23), and their hold then comes out short after routing. Repair
# asks these inputs for 10 ps more hold than the sign-off modes do.
set_input_delay {*}$link -min -10 [get_ports {net_req_valid* net_req_desc*}]

# SCAN
# Placement and repair read this file: scan_en is left free and the chains are
# timed at the functional clocks, so that shift paths get hold repair and the
# enable gets a buffer tree. The sign-off modes hold scan_en by case analysis.
set link_scan_budget 450
set fabric_scan_budget 1000
source constraints/qos_regulator.scan.sdc
set_input_delay {*}$link -max 450 [get_ports scan_en]
set_input_delay {*}$link -min 0 [get_ports scan_en]
