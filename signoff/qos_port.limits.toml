kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.5

[[timing.clock]]
name = "link_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 1.5

[[goal]]
figure = "bench_port_issue_per_cycle"
min = 1.0

[[goal]]
figure = "bench_issue_latency_cycles"
max = 7

# Outline at RTL freeze: 2:1 at 53% utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 14568
