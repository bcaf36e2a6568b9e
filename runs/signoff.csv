name,figure,value
wildebeest_meas,bench_cancel_cycles,493
wildebeest_meas,bench_cancel_worst_cycles,496
wildebeest_meas,bench_ingress_stall_cycles,6.67
wildebeest_meas,bench_resource_cycles,576
wildebeest_meas,cell_area_um2,9434.79
wildebeest_meas,core_area_um2,31493.2
wildebeest_meas,die_area_um2,33078.4
wildebeest_meas,excepted_endpoints,372
wildebeest_meas,exceptions,14
wildebeest_meas,hold_slack_ns,0.007375
wildebeest_meas,max_delays_ns,1
wildebeest_meas,period_ns,1
wildebeest_meas,power_mw,75.2381
wildebeest_meas,setup_slack_ns,0.040161
wildebeest_meas,synth_cells,51080
wildebeest_meas,timed_endpoints,52488
wildebeest_meas,wire_length_um,446015
wildebeest_meas_1200,bench_cancel_cycles,493
wildebeest_meas_1200,bench_cancel_worst_cycles,496
wildebeest_meas_1200,bench_ingress_stall_cycles,6.67
wildebeest_meas_1200,bench_resource_cycles,576
wildebeest_meas_1200,cell_area_um2,9729.16
wildebeest_meas_1200,core_area_um2,31493.2
wildebeest_meas_1200,die_area_um2,33078.4
wildebeest_meas_1200,excepted_endpoints,388
wildebeest_meas_1200,exceptions,14
wildebeest_meas_1200,hold_slack_ns,0.011871
wildebeest_meas_1200,max_delays_ns,0.832
wildebeest_meas_1200,period_ns,0.832
wildebeest_meas_1200,power_mw,81.4156
wildebeest_meas_1200,setup_slack_ns,0.030571
wildebeest_meas_1200,synth_cells,54059
wildebeest_meas_1200,timed_endpoints,52652
wildebeest_meas_1200,wire_length_um,469745
wildebeest_meas_eco1,bench_cancel_cycles,470
wildebeest_meas_eco1,bench_cancel_worst_cycles,598
wildebeest_meas_eco1,bench_ingress_stall_cycles,19
wildebeest_meas_eco1,bench_resource_cycles,576
wildebeest_meas_eco1,cell_area_um2,9730.07
wildebeest_meas_eco1,core_area_um2,31493.2
wildebeest_meas_eco1,die_area_um2,33078.4
wildebeest_meas_eco1,excepted_endpoints,368
wildebeest_meas_eco1,exceptions,14
wildebeest_meas_eco1,hold_slack_ns,0.012205
wildebeest_meas_eco1,max_delays_ns,1
wildebeest_meas_eco1,period_ns,1
wildebeest_meas_eco1,power_mw,109.532
wildebeest_meas_eco1,setup_slack_ns,0.035711
wildebeest_meas_eco1,synth_cells,57984
wildebeest_meas_eco1,timed_endpoints,46740
wildebeest_meas_eco1,wire_length_um,492834
wildebeest_meas_eco2,bench_cancel_cycles,493
wildebeest_meas_eco2,bench_cancel_worst_cycles,496
wildebeest_meas_eco2,bench_ingress_stall_cycles,6.67
wildebeest_meas_eco2,bench_resource_cycles,576
wildebeest_meas_eco2,cell_area_um2,9434.79
wildebeest_meas_eco2,core_area_um2,31493.2
wildebeest_meas_eco2,die_area_um2,33078.4
wildebeest_meas_eco2,excepted_endpoints,372
wildebeest_meas_eco2,exceptions,14
wildebeest_meas_eco2,hold_slack_ns,0.007375
wildebeest_meas_eco2,max_delays_ns,1
wildebeest_meas_eco2,period_ns,1
wildebeest_meas_eco2,power_mw,75.2387
wildebeest_meas_eco2,setup_slack_ns,0.040161
wildebeest_meas_eco2,synth_cells,51126
wildebeest_meas_eco2,timed_endpoints,52488
wildebeest_meas_eco2,wire_length_um,446602
wildebeest_meas_l1,bench_cancel_cycles,922
wildebeest_meas_l1,bench_cancel_worst_cycles,923
wildebeest_meas_l1,bench_ingress_stall_cycles,0.33
wildebeest_meas_l1,bench_resource_cycles,1152
wildebeest_meas_l1,cell_area_um2,8649.58
wildebeest_meas_l1,core_area_um2,29189.6
wildebeest_meas_l1,die_area_um2,30716.4
wildebeest_meas_l1,excepted_endpoints,388
wildebeest_meas_l1,exceptions,14
wildebeest_meas_l1,hold_slack_ns,0.012189
wildebeest_meas_l1,max_delays_ns,1
wildebeest_meas_l1,period_ns,1
wildebeest_meas_l1,power_mw,68.609
wildebeest_meas_l1,setup_slack_ns,0.044308
wildebeest_meas_l1,synth_cells,45456
wildebeest_meas_l1,timed_endpoints,50182
wildebeest_meas_l1,wire_length_um,411347
