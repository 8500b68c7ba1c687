name,figure,value
cuero_lzd,bench_bytes_per_cycle,9.78
cuero_lzd,bench_cycles,13582
cuero_lzd,bench_match_latency_cycles,14
cuero_lzd,bench_workload_end_ns,15719.8
cuero_lzd,bench_workload_start_ns,128.4
cuero_lzd,cell_area_um2,11846.8
cuero_lzd,core_area_um2,67802.7
cuero_lzd,die_area_um2,70136
cuero_lzd,excepted_endpoints,26026
cuero_lzd,exceptions,17
cuero_lzd,hold_slack_ns,0.003175
cuero_lzd,max_delays_ns,1.176
cuero_lzd,period_ns,1.176
cuero_lzd,power_mw,79.1383
cuero_lzd,setup_slack_ns,0.007499
cuero_lzd,synth_cells,88240
cuero_lzd,timed_endpoints,61267
cuero_lzd,wire_length_um,994316
cuero_lzd_eco,bench_bytes_per_cycle,9.78
cuero_lzd_eco,bench_cycles,13582
cuero_lzd_eco,bench_match_latency_cycles,14
cuero_lzd_eco,bench_workload_end_ns,15719.8
cuero_lzd_eco,bench_workload_start_ns,128.4
cuero_lzd_eco,cell_area_um2,12239.4
cuero_lzd_eco,core_area_um2,67802.7
cuero_lzd_eco,die_area_um2,70136
cuero_lzd_eco,excepted_endpoints,26026
cuero_lzd_eco,exceptions,17
cuero_lzd_eco,hold_slack_ns,0.003612
cuero_lzd_eco,max_delays_ns,1.176
cuero_lzd_eco,period_ns,1.176
cuero_lzd_eco,power_mw,80.1849
cuero_lzd_eco,setup_slack_ns,0.011405
cuero_lzd_eco,synth_cells,88240
cuero_lzd_eco,timed_endpoints,61267
cuero_lzd_eco,wire_length_um,1.00544e+06
