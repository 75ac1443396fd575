name,figure,value
qos_port-base,bench_cpl_backlog_issue_per_cycle,7.492
qos_port-base,bench_issue_latency_cycles,6
qos_port-base,bench_issue_per_cycle,8
qos_port-base,bench_port_issue_per_cycle,1
qos_port-base,bench_random_dest_issue_per_cycle,4.979
qos_port-base,bench_window_end_ns,4020
qos_port-base,bench_window_start_ns,1972
qos_port-base,cell_area_um2,5233.64
qos_port-base,core_area_um2,14020.4
qos_port-base,die_area_um2,14567.7
qos_port-base,excepted_endpoints,0
qos_port-base,exceptions,2
qos_port-base,hold_slack_ns,0.008518
qos_port-base,period_ns,1
qos_port-base,power_mw,21.7774
qos_port-base,setup_slack_ns,0.027299
qos_port-base,synth_cells,33429
qos_port-base,timed_endpoints,23832
qos_port-base,wire_length_um,329413
qos_port-eco,bench_cpl_backlog_issue_per_cycle,7.492
qos_port-eco,bench_issue_latency_cycles,6
qos_port-eco,bench_issue_per_cycle,8
qos_port-eco,bench_port_issue_per_cycle,1
qos_port-eco,bench_random_dest_issue_per_cycle,4.979
qos_port-eco,bench_window_end_ns,4020
qos_port-eco,bench_window_start_ns,1972
qos_port-eco,cell_area_um2,5233.64
qos_port-eco,core_area_um2,14020.4
qos_port-eco,die_area_um2,14567.7
qos_port-eco,excepted_endpoints,0
qos_port-eco,exceptions,2
qos_port-eco,hold_slack_ns,0.008729
qos_port-eco,period_ns,1
qos_port-eco,power_mw,21.7818
qos_port-eco,setup_slack_ns,0.027308
qos_port-eco,synth_cells,33902
qos_port-eco,timed_endpoints,23834
qos_port-eco,wire_length_um,329821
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
qos_regulator-eco,bench_cpl_backlog_issue_per_cycle,7.492
qos_regulator-eco,bench_issue_latency_cycles,6
qos_regulator-eco,bench_issue_per_cycle,8
qos_regulator-eco,bench_port_issue_per_cycle,1
qos_regulator-eco,bench_random_dest_issue_per_cycle,4.979
qos_regulator-eco,bench_window_end_ns,4020
qos_regulator-eco,bench_window_start_ns,1972
qos_regulator-eco,cell_area_um2,9780.22
qos_regulator-eco,core_area_um2,187624
qos_regulator-eco,die_area_um2,189814
qos_regulator-eco,excepted_endpoints,608
qos_regulator-eco,exceptions,10
qos_regulator-eco,hold_slack_ns,0.006104
qos_regulator-eco,max_delays_ns,13
qos_regulator-eco,period_ns,1
qos_regulator-eco,power_mw,189.897
qos_regulator-eco,setup_slack_ns,0.061608
qos_regulator-eco,synth_cells,38505
qos_regulator-eco,timed_endpoints,67714
qos_regulator-eco,wire_length_um,1.03549e+06
