name,figure,value
acl_part,bench_keys_per_cycle,0.7722
acl_part,bench_uncontended_latency_cycles,13
acl_part,cell_area_um2,1667.67
acl_part,core_area_um2,13719.7
acl_part,die_area_um2,14234.8
acl_part,excepted_endpoints,0
acl_part,exceptions,2
acl_part,hold_slack_ns,0.010656
acl_part,period_ns,0.941
acl_part,power_mw,53.0598
acl_part,setup_slack_ns,0.034342
acl_part,synth_cells,10382
acl_part,timed_endpoints,8084
acl_part,wire_length_um,119512
acl_top,bench_keys_per_cycle,0.7722
acl_top,bench_uncontended_latency_cycles,13
acl_top,cell_area_um2,3022.71
acl_top,core_area_um2,89244.9
acl_top,die_area_um2,90540.2
acl_top,excepted_endpoints,1244
acl_top,exceptions,8
acl_top,hold_slack_ns,0.012124
acl_top,max_delays_ns,0.941
acl_top,period_ns,0.941
acl_top,power_mw,246.24
acl_top,setup_slack_ns,0.038268
acl_top,synth_cells,12948
acl_top,timed_endpoints,19210
acl_top,wire_length_um,303526
acl_top_eco1,bench_keys_per_cycle,0.7722
acl_top_eco1,bench_uncontended_latency_cycles,13
acl_top_eco1,cell_area_um2,2775.46
acl_top_eco1,core_area_um2,89244.9
acl_top_eco1,die_area_um2,90540.2
acl_top_eco1,excepted_endpoints,1244
acl_top_eco1,exceptions,8
acl_top_eco1,hold_slack_ns,0.004213
acl_top_eco1,max_delays_ns,0.941
acl_top_eco1,period_ns,0.941
acl_top_eco1,power_mw,245.582
acl_top_eco1,setup_slack_ns,0.017164
acl_top_eco1,synth_cells,13045
acl_top_eco1,timed_endpoints,18954
acl_top_eco1,wire_length_um,255596
