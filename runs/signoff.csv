name,figure,value
pb_slice,bench_cycles,6371
pb_slice,bench_gather_one_slice_min_pct,100
pb_slice,bench_gather_pct,97.2
pb_slice,bench_gather_short_pct,87.6
pb_slice,bench_gather_solo_min_pct,100
pb_slice,bench_gather_solo_pct,100
pb_slice,bench_write_pct,100
pb_slice,bench_write_short_pct,100
pb_slice,bench_write_single_pct,100
pb_slice,cell_area_um2,3448.29
pb_slice,core_area_um2,17567.7
pb_slice,die_area_um2,18172.7
pb_slice,excepted_endpoints,0
pb_slice,exceptions,2
pb_slice,hold_slack_ns,0.012685
pb_slice,period_ns,0.943
pb_slice,power_mw,47.6202
pb_slice,setup_slack_ns,0.00847
pb_slice,synth_cells,14590
pb_slice,timed_endpoints,24230
pb_slice,wire_length_um,224691
