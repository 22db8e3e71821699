name,figure,value
pce_bank,bench_keys_per_kcycle,1000
pce_bank,bench_latency_max_cycles,68
pce_bank,bench_latency_min_cycles,68
pce_bank,bench_stream_end_ns,37578
pce_bank,bench_stream_start_ns,34579
pce_bank,cell_area_um2,1585.82
pce_bank,core_area_um2,29795.7
pce_bank,die_area_um2,30546.1
pce_bank,excepted_endpoints,0
pce_bank,exceptions,2
pce_bank,hold_slack_ns,0.007519
pce_bank,period_ns,1
pce_bank,power_mw,73.9574
pce_bank,setup_slack_ns,0.00717
pce_bank,synth_cells,10142
pce_bank,timed_endpoints,7660
pce_bank,wire_length_um,186993
pce_top,bench_keys_per_kcycle,1000
pce_top,bench_latency_max_cycles,68
pce_top,bench_latency_min_cycles,68
pce_top,bench_stream_end_ns,37578
pce_top,bench_stream_start_ns,34579
pce_top,cell_area_um2,3250.9
pce_top,core_area_um2,300317
pce_top,die_area_um2,302816
pce_top,excepted_endpoints,1120
pce_top,exceptions,18
pce_top,hold_slack_ns,0.008607
pce_top,latency_spread_cycles,0
pce_top,max_delays_ns,11
pce_top,period_ns,1
pce_top,power_mw,598.884
pce_top,setup_slack_ns,0.010565
pce_top,synth_cells,11492
pce_top,timed_endpoints,14128
pce_top,wire_length_um,473714
