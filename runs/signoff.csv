name,figure,value
tamworth_rms,bench_busy_end_ns,121910
tamworth_rms,bench_busy_start_ns,86070
tamworth_rms,bench_cycles,223931
tamworth_rms,bench_idle_end_ns,223930
tamworth_rms,bench_idle_start_ns,203930
tamworth_rms,bench_latency_clocks,15408
tamworth_rms,bench_pixels_per_kclock,1000
tamworth_rms,cell_area_um2,5719.88
tamworth_rms,core_area_um2,57498.9
tamworth_rms,die_area_um2,59719.7
tamworth_rms,excepted_endpoints,1124
tamworth_rms,exceptions,8
tamworth_rms,hold_slack_ns,0.005324
tamworth_rms,max_delays_ns,1
tamworth_rms,period_ns,1
tamworth_rms,power_mw,32.512
tamworth_rms,setup_slack_ns,0.061724
tamworth_rms,synth_cells,36085
tamworth_rms,timed_endpoints,31407
tamworth_rms,wire_length_um,433644
tamworth_rms_1200,bench_busy_end_ns,101934
tamworth_rms_1200,bench_busy_start_ns,72043.4
tamworth_rms_1200,bench_cycles,224244
tamworth_rms_1200,bench_idle_end_ns,187019
tamworth_rms_1200,bench_idle_start_ns,170339
tamworth_rms_1200,bench_latency_clocks,15408
tamworth_rms_1200,bench_pixels_per_kclock,1000
tamworth_rms_1200,cell_area_um2,5729.59
tamworth_rms_1200,core_area_um2,57498.9
tamworth_rms_1200,die_area_um2,59719.7
tamworth_rms_1200,excepted_endpoints,1122
tamworth_rms_1200,exceptions,8
tamworth_rms_1200,hold_slack_ns,0.003044
tamworth_rms_1200,max_delays_ns,0.833
tamworth_rms_1200,period_ns,0.833
tamworth_rms_1200,power_mw,38.8754
tamworth_rms_1200,setup_slack_ns,0.019559
tamworth_rms_1200,synth_cells,35815
tamworth_rms_1200,timed_endpoints,31406
tamworth_rms_1200,wire_length_um,425223
tamworth_rms_eco1,bench_busy_end_ns,121910
tamworth_rms_eco1,bench_busy_start_ns,86070
tamworth_rms_eco1,bench_cycles,223931
tamworth_rms_eco1,bench_idle_end_ns,223930
tamworth_rms_eco1,bench_idle_start_ns,203930
tamworth_rms_eco1,bench_latency_clocks,15408
tamworth_rms_eco1,bench_pixels_per_kclock,1000
tamworth_rms_eco1,cell_area_um2,5722.23
tamworth_rms_eco1,core_area_um2,57498.9
tamworth_rms_eco1,die_area_um2,59719.7
tamworth_rms_eco1,excepted_endpoints,1122
tamworth_rms_eco1,exceptions,8
tamworth_rms_eco1,hold_slack_ns,0.005779
tamworth_rms_eco1,max_delays_ns,1
tamworth_rms_eco1,period_ns,1
tamworth_rms_eco1,power_mw,32.5505
tamworth_rms_eco1,setup_slack_ns,0.02805
tamworth_rms_eco1,synth_cells,35815
tamworth_rms_eco1,timed_endpoints,31406
tamworth_rms_eco1,wire_length_um,441160
