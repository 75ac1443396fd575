# CLOCK TREE
# The partitions' views give the insertion delay inside each partition, and
# the tree builder balances the top's registers against the partitions' clock
# pins with it. Slew and skew aims are the partition's.
export CTS_ARGS            = -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                             -max_slew 60 -max_skew 30 \
                             -sink_clustering_size 20 -sink_clustering_max_diameter 20
export PRE_CTS_TCL         = $(FLOW_DIR)/clock_pre.tcl
export POST_CTS_TCL        = $(FLOW_DIR)/clock_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE       = $(SDC_FILE)

# TIMING REPAIR
export HOLD_SLACK_MARGIN   = 10
export SETUP_SLACK_MARGIN  = 0

# FINAL REPORT
# The platform gives M8 and M9 no resistance, which stops the drop analysis.
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/final_rc.tcl
