# CLOCK CROSSINGS
# The register bridge carries held address and data under a four-phase
# handshake, and the handshake lines and the link reset state pass three-flop
# synchronizers. Each path across is bounded by one period of the capturing
# clock, so held data settle before the handshake that qualifies them is seen,
# and has no hold check.
set_max_delay $link_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks link_clk]
set_max_delay $fabric_period -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks hclk]
