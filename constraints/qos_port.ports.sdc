# BOUNDARY
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the partition's registers.
source /opt/signoff/sdc.tcl
set link [at_mean_arrival link_clk]

# WEST EDGE
# Crossbar, merge and bridge registers in the spine, about 100 um west, drive
# and capture these ports. Their clock-to-output, a repeated 100 um wire and
# the pin buffer take about 250 ps at SS, and 100 ps more is kept as margin.
set west_inputs [get_ports {req_in_valid req_in_desc* cpl_out_ready ctl_req_* ts_value* link_rst_n}]
set west_outputs [get_ports {req_in_ready cpl_out_valid cpl_out_data* ctl_rsp_*}]
set_input_delay {*}$link -max 350 $west_inputs
set_input_delay {*}$link -min 0 $west_inputs
set_output_delay {*}$link -max 350 $west_outputs
set_output_delay {*}$link -min 0 $west_outputs

# EAST EDGE
# These ports go straight to top pins, which have 400 ps budgets. The top adds
# its port buffer and wire, about 20 ps, and times them against the mean
# clock arrival of its own registers, which the partition's registers miss by
# some tens of ps either way across the corners. The partition therefore takes
# 450 ps for setup and pads the inputs' hold paths by 20 ps.
set east_inputs [get_ports {link_req_ready link_cpl_valid link_cpl_data*}]
set east_outputs [get_ports {link_req_valid link_req_desc* link_req_tag* link_cpl_ready}]
set_input_delay {*}$link -max 450 $east_inputs
set_input_delay {*}$link -min -20 $east_inputs
set_output_delay {*}$link -max 450 $east_outputs
set_output_delay {*}$link -min 0 $east_outputs
