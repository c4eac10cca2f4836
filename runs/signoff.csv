name,figure,value
davos_ssd,bench_cycles,7015
davos_ssd,bench_descriptors_per_cycle,1
davos_ssd,bench_verdict_latency_cycles,9
davos_ssd,cell_area_um2,8281.03
davos_ssd,core_area_um2,18185
davos_ssd,die_area_um2,19392.9
davos_ssd,excepted_endpoints,16
davos_ssd,exceptions,19
davos_ssd,hold_slack_ns,0.008496
davos_ssd,max_delays_ns,17.343
davos_ssd,period_ns,0.943
davos_ssd,power_mw,120.155
davos_ssd,setup_slack_ns,0.010389
davos_ssd,synth_cells,45071
davos_ssd,timed_endpoints,43771
davos_ssd,wire_length_um,335056
davos_ssd_eco,bench_cycles,7015
davos_ssd_eco,bench_descriptors_per_cycle,1
davos_ssd_eco,bench_verdict_latency_cycles,9
davos_ssd_eco,cell_area_um2,8287.29
davos_ssd_eco,core_area_um2,18185
davos_ssd_eco,die_area_um2,19392.9
davos_ssd_eco,excepted_endpoints,16
davos_ssd_eco,exceptions,19
davos_ssd_eco,hold_slack_ns,0.009257
davos_ssd_eco,max_delays_ns,17.343
davos_ssd_eco,period_ns,0.943
davos_ssd_eco,power_mw,120.442
davos_ssd_eco,setup_slack_ns,0.01223
davos_ssd_eco,synth_cells,45071
davos_ssd_eco,timed_endpoints,43771
davos_ssd_eco,wire_length_um,335150
davos_ssd_eco2,bench_cycles,7015
davos_ssd_eco2,bench_descriptors_per_cycle,1
davos_ssd_eco2,bench_verdict_latency_cycles,9
davos_ssd_eco2,cell_area_um2,8333.11
davos_ssd_eco2,core_area_um2,18185
davos_ssd_eco2,die_area_um2,19392.9
davos_ssd_eco2,excepted_endpoints,16
davos_ssd_eco2,exceptions,20
davos_ssd_eco2,hold_slack_ns,0.009119
davos_ssd_eco2,max_delays_ns,17.343
davos_ssd_eco2,period_ns,0.943
davos_ssd_eco2,power_mw,120.436
davos_ssd_eco2,setup_slack_ns,0.013859
davos_ssd_eco2,synth_cells,45070
davos_ssd_eco2,timed_endpoints,35396
davos_ssd_eco2,wire_length_um,338348
