name,figure,value
davos_ssd,bench_cycles,7015
davos_ssd,bench_descriptors_per_cycle,1
davos_ssd,bench_verdict_latency_cycles,9
davos_ssd,cell_area_um2,8297.43
davos_ssd,core_area_um2,18185
davos_ssd,die_area_um2,19392.9
davos_ssd,excepted_endpoints,16
davos_ssd,exceptions,20
davos_ssd,hold_slack_ns,0.007525
davos_ssd,max_delays_ns,17.343
davos_ssd,period_ns,0.943
davos_ssd,power_mw,120.043
davos_ssd,setup_slack_ns,0.016727
davos_ssd,synth_cells,45058
davos_ssd,timed_endpoints,35396
davos_ssd,wire_length_um,340114
