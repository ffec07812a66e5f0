name,figure,value
acl_slice,bench_keys_per_cycle,0.96875
acl_slice,bench_latency_cycles,18
acl_slice,bench_mbist_cycles,2725
acl_slice,cell_area_um2,2329.42
acl_slice,core_area_um2,24667.5
acl_slice,die_area_um2,24964.7
acl_slice,excepted_endpoints,16
acl_slice,exceptions,11
acl_slice,hold_slack_ns,0.003848
acl_slice,period_ns,0.8888
acl_slice,power_mw,55.1332
acl_slice,setup_slack_ns,0.00502
acl_slice,synth_cells,12560
acl_slice,timed_endpoints,20931
acl_slice,wire_length_um,210371
acl_top,bench_keys_per_cycle,0.96875
acl_top,bench_latency_cycles,18
acl_top,bench_mbist_cycles,2725
acl_top,cell_area_um2,6804.17
acl_top,core_area_um2,146913
acl_top,die_area_um2,147327
acl_top,excepted_endpoints,1692
acl_top,exceptions,17
acl_top,hold_slack_ns,0.005109
acl_top,max_delays_ns,0.8888
acl_top,period_ns,0.8888
acl_top,power_mw,289.466
acl_top,setup_slack_ns,0.005034
acl_top,synth_cells,34295
acl_top,timed_endpoints,53368
acl_top,wire_length_um,608350
