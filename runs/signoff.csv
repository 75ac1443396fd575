name,figure,value
qos_port,bench_cpl_backlog_issue_per_cycle,7.492
qos_port,bench_issue_latency_cycles,6
qos_port,bench_issue_per_cycle,8
qos_port,bench_port_issue_per_cycle,1
qos_port,bench_random_dest_issue_per_cycle,4.979
qos_port,bench_window_end_ns,4020
qos_port,bench_window_start_ns,1972
qos_port,cell_area_um2,5186.43
qos_port,core_area_um2,14020.4
qos_port,die_area_um2,14567.7
qos_port,excepted_endpoints,0
qos_port,exceptions,2
qos_port,hold_slack_ns,0.009697
qos_port,period_ns,1
qos_port,power_mw,21.7876
qos_port,setup_slack_ns,0.025243
qos_port,synth_cells,33429
qos_port,timed_endpoints,23832
qos_port,wire_length_um,329317
qos_regulator,bench_cpl_backlog_issue_per_cycle,7.492
qos_regulator,bench_issue_latency_cycles,6
qos_regulator,bench_issue_per_cycle,8
qos_regulator,bench_port_issue_per_cycle,1
qos_regulator,bench_random_dest_issue_per_cycle,4.979
qos_regulator,bench_window_end_ns,4020
qos_regulator,bench_window_start_ns,1972
qos_regulator,cell_area_um2,9747.07
qos_regulator,core_area_um2,222430
qos_regulator,die_area_um2,224719
qos_regulator,excepted_endpoints,608
qos_regulator,exceptions,10
qos_regulator,hold_slack_ns,0.007437
qos_regulator,max_delays_ns,13
qos_regulator,period_ns,1
qos_regulator,power_mw,189.775
qos_regulator,setup_slack_ns,0.011669
qos_regulator,synth_cells,38232
qos_regulator,timed_endpoints,67714
qos_regulator,wire_length_um,1.02563e+06
