name,figure,value
wildebeest_meas,bench_cancel_cycles,470
wildebeest_meas,bench_ingress_stall_cycles,19
wildebeest_meas,bench_resource_cycles,576
wildebeest_meas,cell_area_um2,10801.8
wildebeest_meas,core_area_um2,45727
wildebeest_meas,die_area_um2,47632.9
wildebeest_meas,excepted_endpoints,368
wildebeest_meas,exceptions,14
wildebeest_meas,hold_slack_ns,0.005884
wildebeest_meas,max_delays_ns,1
wildebeest_meas,period_ns,1
wildebeest_meas,power_mw,116.544
wildebeest_meas,setup_slack_ns,-0.160905
wildebeest_meas,synth_cells,59893
wildebeest_meas,timed_endpoints,46456
wildebeest_meas,wire_length_um,1.65753e+06
