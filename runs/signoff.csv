name,figure,value
eic_pipe,bench_cycles,7022
eic_pipe,bench_desc_latency_cycles,9
eic_pipe,bench_hdr_latency_cycles,2
eic_pipe,bench_headers_per_kcycle,1000
eic_pipe,bench_idle_end_ns,4538.79
eic_pipe,bench_idle_start_ns,4183.19
eic_pipe,bench_load_end_ns,4049.84
eic_pipe,bench_load_start_ns,1934.02
eic_pipe,cell_area_um2,1854.18
eic_pipe,core_area_um2,6115.67
eic_pipe,die_area_um2,6606.49
eic_pipe,excepted_endpoints,0
eic_pipe,exceptions,1
eic_pipe,hold_slack_ns,0.011886
eic_pipe,period_ns,0.8888
eic_pipe,power_mw,17.8605
eic_pipe,setup_slack_ns,0.023842
eic_pipe,synth_cells,8867
eic_pipe,timed_endpoints,12754
eic_pipe,wire_length_um,118934
eic_pipe_wide,bench_cycles,7022
eic_pipe_wide,bench_desc_latency_cycles,9
eic_pipe_wide,bench_hdr_latency_cycles,2
eic_pipe_wide,bench_headers_per_kcycle,1000
eic_pipe_wide,bench_idle_end_ns,4538.79
eic_pipe_wide,bench_idle_start_ns,4183.19
eic_pipe_wide,bench_load_end_ns,4049.84
eic_pipe_wide,bench_load_start_ns,1934.02
eic_pipe_wide,cell_area_um2,1828.99
eic_pipe_wide,core_area_um2,6086.74
eic_pipe_wide,die_area_um2,6578.03
eic_pipe_wide,excepted_endpoints,0
eic_pipe_wide,exceptions,1
eic_pipe_wide,hold_slack_ns,0.011253
eic_pipe_wide,period_ns,0.8888
eic_pipe_wide,power_mw,17.6447
eic_pipe_wide,setup_slack_ns,0.024459
eic_pipe_wide,synth_cells,8867
eic_pipe_wide,timed_endpoints,12754
eic_pipe_wide,wire_length_um,106531
eic_top,bench_cycles,7022
eic_top,bench_desc_latency_cycles,9
eic_top,bench_hdr_latency_cycles,2
eic_top,bench_headers_per_kcycle,1000
eic_top,bench_idle_end_ns,4538.79
eic_top,bench_idle_start_ns,4183.19
eic_top,bench_load_end_ns,4049.84
eic_top,bench_load_start_ns,1934.02
eic_top,cell_area_um2,3095.17
eic_top,core_area_um2,63062.1
eic_top,die_area_um2,63304.9
eic_top,excepted_endpoints,128
eic_top,exceptions,9
eic_top,hold_slack_ns,0.007156
eic_top,max_delays_ns,0.8888
eic_top,period_ns,0.8888
eic_top,power_mw,93.955
eic_top,setup_slack_ns,0.01379
eic_top,synth_cells,11434
eic_top,timed_endpoints,24548
eic_top,wire_length_um,285333
eic_top-eco,bench_cycles,7022
eic_top-eco,bench_desc_latency_cycles,9
eic_top-eco,bench_hdr_latency_cycles,2
eic_top-eco,bench_headers_per_kcycle,1000
eic_top-eco,bench_idle_end_ns,4538.79
eic_top-eco,bench_idle_start_ns,4183.19
eic_top-eco,bench_load_end_ns,4049.84
eic_top-eco,bench_load_start_ns,1934.02
eic_top-eco,cell_area_um2,2939.78
eic_top-eco,core_area_um2,63062.1
eic_top-eco,die_area_um2,63304.9
eic_top-eco,excepted_endpoints,128
eic_top-eco,exceptions,9
eic_top-eco,hold_slack_ns,0.010373
eic_top-eco,max_delays_ns,0.8888
eic_top-eco,period_ns,0.8888
eic_top-eco,power_mw,98.4937
eic_top-eco,setup_slack_ns,0.018701
eic_top-eco,synth_cells,10437
eic_top-eco,timed_endpoints,24528
eic_top-eco,wire_length_um,245955
eic_top_wide,bench_cycles,7022
eic_top_wide,bench_desc_latency_cycles,9
eic_top_wide,bench_hdr_latency_cycles,2
eic_top_wide,bench_headers_per_kcycle,1000
eic_top_wide,bench_idle_end_ns,4538.79
eic_top_wide,bench_idle_start_ns,4183.19
eic_top_wide,bench_load_end_ns,4049.84
eic_top_wide,bench_load_start_ns,1934.02
eic_top_wide,cell_area_um2,3142.49
eic_top_wide,core_area_um2,63014.3
eic_top_wide,die_area_um2,63265.5
eic_top_wide,excepted_endpoints,128
eic_top_wide,exceptions,9
eic_top_wide,hold_slack_ns,0.007614
eic_top_wide,max_delays_ns,0.8888
eic_top_wide,period_ns,0.8888
eic_top_wide,power_mw,93.4655
eic_top_wide,setup_slack_ns,0.021574
eic_top_wide,synth_cells,11431
eic_top_wide,timed_endpoints,24548
eic_top_wide,wire_length_um,301953
