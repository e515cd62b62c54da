name,figure,value
eic_pipe,bench_cycles,7121
eic_pipe,bench_desc_latency_cycles,9
eic_pipe,bench_hdr_latency_cycles,2
eic_pipe,bench_headers_per_kcycle,1000
eic_pipe,bench_idle_end_ns,4849.44
eic_pipe,bench_idle_start_ns,4473.04
eic_pipe,bench_load_end_ns,4331.89
eic_pipe,bench_load_start_ns,2092.31
eic_pipe,cell_area_um2,1902.97
eic_pipe,core_area_um2,6115.67
eic_pipe,die_area_um2,6606.49
eic_pipe,excepted_endpoints,0
eic_pipe,exceptions,1
eic_pipe,hold_slack_ns,0.010146
eic_pipe,period_ns,0.9411
eic_pipe,power_mw,18.0388
eic_pipe,setup_slack_ns,0.052711
eic_pipe,synth_cells,8908
eic_pipe,timed_endpoints,12748
eic_pipe,wire_length_um,120222
eic_pipe-eco,bench_cycles,7121
eic_pipe-eco,bench_desc_latency_cycles,9
eic_pipe-eco,bench_hdr_latency_cycles,2
eic_pipe-eco,bench_headers_per_kcycle,1000
eic_pipe-eco,bench_idle_end_ns,4849.44
eic_pipe-eco,bench_idle_start_ns,4473.04
eic_pipe-eco,bench_load_end_ns,4331.89
eic_pipe-eco,bench_load_start_ns,2092.31
eic_pipe-eco,cell_area_um2,1902.97
eic_pipe-eco,core_area_um2,6115.67
eic_pipe-eco,die_area_um2,6606.49
eic_pipe-eco,excepted_endpoints,0
eic_pipe-eco,exceptions,1
eic_pipe-eco,hold_slack_ns,0.010153
eic_pipe-eco,period_ns,0.9411
eic_pipe-eco,power_mw,18.0392
eic_pipe-eco,setup_slack_ns,0.05271
eic_pipe-eco,synth_cells,8793
eic_pipe-eco,timed_endpoints,12748
eic_pipe-eco,wire_length_um,120368
eic_top,bench_cycles,7121
eic_top,bench_desc_latency_cycles,9
eic_top,bench_hdr_latency_cycles,2
eic_top,bench_headers_per_kcycle,1000
eic_top,bench_idle_end_ns,4849.44
eic_top,bench_idle_start_ns,4473.04
eic_top,bench_load_end_ns,4331.89
eic_top,bench_load_start_ns,2092.31
eic_top,cell_area_um2,2976.32
eic_top,core_area_um2,63062.1
eic_top,die_area_um2,63304.9
eic_top,excepted_endpoints,128
eic_top,exceptions,9
eic_top,hold_slack_ns,0.001165
eic_top,max_delays_ns,0.9411
eic_top,period_ns,0.9411
eic_top,power_mw,96.5915
eic_top,setup_slack_ns,0.045181
eic_top,synth_cells,10391
eic_top,timed_endpoints,24524
eic_top,wire_length_um,252729
eic_top-eco,bench_cycles,7121
eic_top-eco,bench_desc_latency_cycles,9
eic_top-eco,bench_hdr_latency_cycles,2
eic_top-eco,bench_headers_per_kcycle,1000
eic_top-eco,bench_idle_end_ns,4849.44
eic_top-eco,bench_idle_start_ns,4473.04
eic_top-eco,bench_load_end_ns,4331.89
eic_top-eco,bench_load_start_ns,2092.31
eic_top-eco,cell_area_um2,2976.32
eic_top-eco,core_area_um2,63062.1
eic_top-eco,die_area_um2,63304.9
eic_top-eco,excepted_endpoints,128
eic_top-eco,exceptions,9
eic_top-eco,hold_slack_ns,0.001165
eic_top-eco,max_delays_ns,0.9411
eic_top-eco,period_ns,0.9411
eic_top-eco,power_mw,96.5967
eic_top-eco,setup_slack_ns,0.045181
eic_top-eco,synth_cells,10391
eic_top-eco,timed_endpoints,24524
eic_top-eco,wire_length_um,252729
