name,figure,value
qos_port-base,bench_cpl_backlog_issue_per_cycle,7.492
qos_port-base,bench_issue_latency_cycles,6
qos_port-base,bench_issue_per_cycle,8
qos_port-base,bench_port_issue_per_cycle,1
qos_port-base,bench_random_dest_issue_per_cycle,4.979
qos_port-base,bench_window_end_ns,4020
qos_port-base,bench_window_start_ns,1972
qos_port-base,cell_area_um2,5244.24
qos_port-base,core_area_um2,14020.4
qos_port-base,die_area_um2,14567.7
qos_port-base,excepted_endpoints,0
qos_port-base,exceptions,2
qos_port-base,hold_slack_ns,0.009951
qos_port-base,period_ns,1
qos_port-base,power_mw,21.7262
qos_port-base,setup_slack_ns,0.023949
qos_port-base,synth_cells,33816
qos_port-base,timed_endpoints,23836
qos_port-base,wire_length_um,329535
qos_regulator-base,bench_cpl_backlog_issue_per_cycle,7.492
qos_regulator-base,bench_issue_latency_cycles,6
qos_regulator-base,bench_issue_per_cycle,8
qos_regulator-base,bench_port_issue_per_cycle,1
qos_regulator-base,bench_random_dest_issue_per_cycle,4.979
qos_regulator-base,bench_window_end_ns,4020
qos_regulator-base,bench_window_start_ns,1972
qos_regulator-base,cell_area_um2,9797.24
qos_regulator-base,core_area_um2,187624
qos_regulator-base,die_area_um2,189814
qos_regulator-base,excepted_endpoints,620
qos_regulator-base,exceptions,11
qos_regulator-base,hold_slack_ns,0.006749
qos_regulator-base,max_delays_ns,14.5
qos_regulator-base,period_ns,1
qos_regulator-base,power_mw,189.371
qos_regulator-base,setup_slack_ns,0.025883
qos_regulator-base,synth_cells,38806
qos_regulator-base,timed_endpoints,67714
qos_regulator-base,wire_length_um,1.03347e+06
