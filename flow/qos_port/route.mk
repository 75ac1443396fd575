# CLOCK TREE
# The tree aims at 60 ps on every register clock pin at SS, which keeps the
# typical corner well inside sign-off's limit. Sink clusters of at most 20
# flops within 20 um spread the leaf buffers over the logic instead of
# stacking large ones at cluster centres. Skew is bounded because the tree
# builder would otherwise spend it on data paths. Left to itself the builder
# took a BUFx4 for the root, 16 um from the clock pin, driving a 95 um trunk,
# and the tree came out 65 ps longer than with a BUFx12f root.
export CTS_ARGS            = -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                             -root_buf BUFx12f_ASAP7_75t_L -max_slew 60 -max_skew 30 \
                             -sink_clustering_size 20 -sink_clustering_max_diameter 20
export CTS_HUNG_MACROS     = fakeregfile_128x64
export CTS_MACRO_BUFFER    = BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL         = $(FLOW_DIR)/clock_pre.tcl
export POST_CTS_TCL        = $(FLOW_DIR)/clock_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE       = $(SDC_FILE)

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/repair_hook.tcl

# TIMING REPAIR
# Hold is repaired 10 ps past the limit, since flat timing of the top reads
# hold inside the partition a few ps worse than the partition alone.
export HOLD_SLACK_MARGIN   = 10
export SETUP_SLACK_MARGIN  = 0

# ROUTED HOLD TRIM AND REPAIR
# After detailed routing, on extracted wires, hold buffers with more than
# ROUTED_TRIM_MARGIN to spare are taken out in up to ROUTED_TRIM_ROUNDS
# rounds, and hold is repaired to ROUTED_HOLD_MARGIN (flow/hold_eco.tcl).
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/hold_eco.tcl
export ROUTED_TRIM_ROUNDS  = 3
export ROUTED_TRIM_MARGIN  = 12
export ROUTED_HOLD_MARGIN  = 8
