name,figure,value
qos_port,bench_cpl_backlog_issue_per_cycle,7.492
qos_port,bench_issue_latency_cycles,6
qos_port,bench_issue_per_cycle,8
qos_port,bench_port_issue_per_cycle,1
qos_port,bench_random_dest_issue_per_cycle,4.979
qos_port,bench_window_end_ns,4020
qos_port,bench_window_start_ns,1972
qos_port,cell_area_um2,5233.64
qos_port,core_area_um2,14020.4
qos_port,die_area_um2,14567.7
qos_port,excepted_endpoints,0
qos_port,exceptions,2
qos_port,hold_slack_ns,0.008518
qos_port,period_ns,1
qos_port,power_mw,21.7774
qos_port,setup_slack_ns,0.027299
qos_port,synth_cells,33429
qos_port,timed_endpoints,23832
qos_port,wire_length_um,329413
qos_regulator-base,bench_cpl_backlog_issue_per_cycle,7.492
qos_regulator-base,bench_issue_latency_cycles,6
qos_regulator-base,bench_issue_per_cycle,8
qos_regulator-base,bench_port_issue_per_cycle,1
qos_regulator-base,bench_random_dest_issue_per_cycle,4.979
qos_regulator-base,bench_window_end_ns,4020
qos_regulator-base,bench_window_start_ns,1972
qos_regulator-base,cell_area_um2,9780.22
qos_regulator-base,core_area_um2,187624
qos_regulator-base,die_area_um2,189814
qos_regulator-base,excepted_endpoints,608
qos_regulator-base,exceptions,10
qos_regulator-base,hold_slack_ns,0.006104
qos_regulator-base,max_delays_ns,13
qos_regulator-base,period_ns,1
qos_regulator-base,power_mw,189.862
qos_regulator-base,setup_slack_ns,0.061608
qos_regulator-base,synth_cells,38388
qos_regulator-base,timed_endpoints,67714
qos_regulator-base,wire_length_um,1.03549e+06
