# CLOCK TREE
# The link clock's trunk (clock_trunk.tcl) ends in one tap net a partition,
# and the tree builder works below the taps alone. It balances the spine's
# registers at each tap against the partition's clock pin and the insertion
# delay that the partition's view gives. The slew aim is the partition's.
# Skew is held to 15 ps because each tap's tree is balanced on its own, and
# the taps' trees differ by their own skew on top of it.
export CTS_ARGS            = -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                             -max_slew 60 -max_skew 15 \
                             -sink_clustering_size 20 -sink_clustering_max_diameter 20 \
                             -clk_nets {hclk clock_tap_0 clock_tap_1 clock_tap_2 clock_tap_3 \
                             clock_tap_4 clock_tap_5 clock_tap_6 clock_tap_7}
export PRE_CTS_TCL         = $(LEVEL_DIR)/clock_trunk.tcl
export POST_CTS_TCL        = $(FLOW_DIR)/clock_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# One buffer in front of each partition's clock pin, after the tree
# (clock_post.tcl, specification, Clock distribution)
export CTS_BLOCK_DELAY_CELL = BUFx2_ASAP7_75t_L
export FLOW_SDC_FILE       = $(SDC_FILE)

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/clock_layers.tcl

# TIMING REPAIR
# Hold is repaired 10 ps past the limit, and the network requests another
# 10 ps by the flow's constraints. A margin of 20 ps on every path padded the
# link inputs into the partitions until they missed setup by 18 ps (run T24).
export HOLD_SLACK_MARGIN   = 10
export SETUP_SLACK_MARGIN  = 0

# FINAL REPORT
# The platform gives M8 and M9 no resistance, which stops the drop analysis.
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/final_rc.tcl

# ROUTED HOLD TRIM AND REPAIR
# After detailed routing, on extracted wires, hold buffers with more than
# ROUTED_TRIM_MARGIN to spare are taken out in up to ROUTED_TRIM_ROUNDS
# rounds, and hold is repaired to ROUTED_HOLD_MARGIN (flow/hold_eco.tcl).
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/hold_eco.tcl
export ROUTED_TRIM_ROUNDS  = 3
export ROUTED_TRIM_MARGIN  = 8
export ROUTED_HOLD_MARGIN  = 3
