# HOLD REPAIR
# The router's hold repair also pads ends that already meet the hold margin,
# by what it keeps in hand for the wires to come. At the top's global route
# in release 1.2 that took 1,423 of 2,119 hold buffers after every end had
# met the margin. The flow's margins are the specification's, so ends that
# meet them get no more.
set ::hold_repair_args {-hold_missed_only}
