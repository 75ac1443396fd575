# BOUNDARY
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the partition's registers.
source /opt/signoff/sdc.tcl
set link [at_mean_arrival link_clk]

# WEST EDGE
# Bridge and timestamp registers in the spine, about 100 um west, drive and
# capture the control port. Their clock-to-output, a repeated 100 um wire and
# the pin buffer take about 250 ps at SS, and 100 ps more is kept as margin.
set control_inputs [get_ports {ctl_req_* ts_value* link_rst_n}]
set control_outputs [get_ports {ctl_rsp_*}]
set_input_delay {*}$link -max 350 $control_inputs
set_input_delay {*}$link -min 0 $control_inputs
set_output_delay {*}$link -max 350 $control_outputs
set_output_delay {*}$link -min 0 $control_outputs

# The crossbar's mid-spine output stage, up to about 480 um away, drives and
# captures the descriptor port. Its clock-to-output and the repeated wire take
# about 370 ps. The ready goes through the stage's control into its clock
# gates, about 470 ps with the wire.
set_input_delay {*}$link -max 450 [get_ports {req_in_valid req_in_desc*}]
set_input_delay {*}$link -min 0 [get_ports {req_in_valid req_in_desc*}]
set_output_delay {*}$link -max 500 [get_ports req_in_ready]
set_output_delay {*}$link -min 0 [get_ports req_in_ready]

# The merge counts credits beside the partition and writes its queues at
# mid-spine, about 670 ps after the pin. Its ready is a loop through the
# credit check: the completion leaves the pin 270 ps into the cycle at the
# latest (970 ps less the 700 ps budget), and the ready returns about 290 ps
# later.
set_output_delay {*}$link -max 700 [get_ports {cpl_out_valid cpl_out_data*}]
set_output_delay {*}$link -min 0 [get_ports {cpl_out_valid cpl_out_data*}]
set_input_delay {*}$link -max 560 [get_ports cpl_out_ready]
set_input_delay {*}$link -min 0 [get_ports cpl_out_ready]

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
