# Bad constraints for the flat timing check: the top's functional mode with
# 400 ps of setup uncertainty on the link clock, far more than the layout's
# worst paths have to spare.
source constraints/qos_regulator.func.sdc
set_clock_uncertainty -setup 400 [get_clocks link_clk]
