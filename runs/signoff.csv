name,figure,value
fsu_slice,bench_cycles,19247
fsu_slice,bench_latency_cycles,23
fsu_slice,bench_mbist_cycles,10330
fsu_slice,bench_sample_phase_end_ns,21642
fsu_slice,bench_sample_phase_start_ns,3493
fsu_slice,bench_sink80_rate_pct,49.8
fsu_slice,bench_throughput_pct,86.4
fsu_slice,cell_area_um2,8993.22
fsu_slice,core_area_um2,26229.5
fsu_slice,die_area_um2,26933.9
fsu_slice,excepted_endpoints,32
fsu_slice,exceptions,8
fsu_slice,hold_slack_ns,0.005269
fsu_slice,period_ns,0.943
fsu_slice,power_mw,48.5982
fsu_slice,setup_slack_ns,0.00175
fsu_slice,synth_cells,60688
fsu_slice,timed_endpoints,52359
fsu_slice,wire_length_um,329143
fsu_top,bench_cycles,19247
fsu_top,bench_latency_cycles,23
fsu_top,bench_mbist_cycles,10330
fsu_top,bench_sample_phase_end_ns,21642
fsu_top,bench_sample_phase_start_ns,3493
fsu_top,bench_sink80_rate_pct,50
fsu_top,bench_throughput_pct,86.4
fsu_top,cell_area_um2,3299.89
fsu_top,core_area_um2,139415
fsu_top,die_area_um2,139415
fsu_top,excepted_endpoints,1484
fsu_top,exceptions,23
fsu_top,hold_slack_ns,0.006804
fsu_top,max_delays_ns,10.943
fsu_top,period_ns,0.943
fsu_top,power_mw,219.694
fsu_top,setup_slack_ns,0.021927
fsu_top,synth_cells,16148
fsu_top,timed_endpoints,27219
fsu_top,wire_length_um,262187
