# The spare flop that holds STATUS.DROP_SEEN keeps its spare name in the
# layout, so that the frozen checks see no cell added or removed. The proof of
# the routed netlist against the RTL pairs it with its register by the net
# that its output drives, which the change list names.
u_control_regs.drop_seen drop_seen_n
