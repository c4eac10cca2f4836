name,figure,value
davos_ssd,bench_cycles,7015
davos_ssd,bench_descriptors_per_cycle,1
davos_ssd,bench_verdict_latency_cycles,9
davos_ssd,cell_area_um2,8282.04
davos_ssd,core_area_um2,18185
davos_ssd,die_area_um2,19392.9
davos_ssd,excepted_endpoints,16
davos_ssd,exceptions,20
davos_ssd,hold_slack_ns,0.00907
davos_ssd,max_delays_ns,17.343
davos_ssd,period_ns,0.943
davos_ssd,power_mw,119.963
davos_ssd,setup_slack_ns,0.02314
davos_ssd,synth_cells,45058
davos_ssd,timed_endpoints,35396
davos_ssd,wire_length_um,337938
davos_ssd_eco,bench_cycles,7015
davos_ssd_eco,bench_descriptors_per_cycle,1
davos_ssd_eco,bench_verdict_latency_cycles,9
davos_ssd_eco,cell_area_um2,8289.33
davos_ssd_eco,core_area_um2,18185
davos_ssd_eco,die_area_um2,19392.9
davos_ssd_eco,excepted_endpoints,16
davos_ssd_eco,exceptions,20
davos_ssd_eco,hold_slack_ns,0.006306
davos_ssd_eco,max_delays_ns,17.343
davos_ssd_eco,period_ns,0.943
davos_ssd_eco,power_mw,120.248
davos_ssd_eco,setup_slack_ns,0.008288
davos_ssd_eco,synth_cells,45058
davos_ssd_eco,timed_endpoints,35396
davos_ssd_eco,wire_length_um,338196
