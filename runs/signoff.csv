name,figure,value
tamworth_rms,bench_busy_end_ns,121910
tamworth_rms,bench_busy_start_ns,86070
tamworth_rms,bench_cycles,223931
tamworth_rms,bench_idle_end_ns,223930
tamworth_rms,bench_idle_start_ns,203930
tamworth_rms,bench_latency_clocks,15408
tamworth_rms,bench_pixels_per_kclock,1000
tamworth_rms,cell_area_um2,5612.61
tamworth_rms,core_area_um2,57498.9
tamworth_rms,die_area_um2,59719.7
tamworth_rms,excepted_endpoints,1120
tamworth_rms,exceptions,8
tamworth_rms,hold_slack_ns,0.005143
tamworth_rms,max_delays_ns,1
tamworth_rms,period_ns,1
tamworth_rms,power_mw,31.922
tamworth_rms,setup_slack_ns,0.010493
tamworth_rms,synth_cells,35833
tamworth_rms,timed_endpoints,31399
tamworth_rms,wire_length_um,433790
