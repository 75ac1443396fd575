# BOUNDARY
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the top's registers.
source /opt/signoff/sdc.tcl
set link [at_mean_arrival link_clk]
set fabric [at_mean_arrival hclk]

# NETWORK PORTS
set net_inputs [get_ports {net_req_valid* net_req_desc* net_cpl_ready*}]
set net_outputs [get_ports {net_req_ready* net_cpl_valid* net_cpl_data*}]
set_input_delay {*}$link -max 450 $net_inputs
set_input_delay {*}$link -min 0 $net_inputs
set_output_delay {*}$link -max 450 $net_outputs
set_output_delay {*}$link -min 0 $net_outputs

# LINK PORTS
set link_inputs [get_ports {link_req_ready* link_cpl_valid* link_cpl_data*}]
set link_outputs [get_ports {link_req_valid* link_req_desc* link_req_tag* link_cpl_ready*}]
set_input_delay {*}$link -max 400 $link_inputs
set_input_delay {*}$link -min 0 $link_inputs
set_output_delay {*}$link -max 400 $link_outputs
set_output_delay {*}$link -min 0 $link_outputs

# AHB-LITE
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$fabric -max 1000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# RESETS
# Both reset pins are asynchronous and enter only the first stage of their
# three-flop synchronizers, so each path is bounded by one period of its own
# clock instead of a setup check, and has no hold check.
set_input_delay {*}$link 0 [get_ports link_rst_n]
set_input_delay {*}$fabric 0 [get_ports hresetn]
set_max_delay 1000 -ignore_clock_latency -from [get_ports link_rst_n]
set_false_path -hold -from [get_ports link_rst_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]
# hresetn also forces ahb_hreadyout high and ahb_hresp low through one gate
# each while it is low, as AHB-Lite asks of a slave in reset. The pin has no
# clock relation to hclk, so the path is bounded, not checked for setup: the
# bound takes in the 1000 ps output budget, so the block has 500 ps and the
# master sees both outputs right at every hclk edge that comes 1.5 ns or more
# after the pin falls. The path keeps no hold check, like the pin's other
# paths.
set_max_delay 1500 -ignore_clock_latency -from [get_ports hresetn] -to [get_ports {ahb_hreadyout ahb_hresp}]
