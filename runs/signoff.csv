name,figure,value
pb_slice,bench_cycles,6517
pb_slice,bench_gather_one_slice_min_pct,100
pb_slice,bench_gather_pct,98.3
pb_slice,bench_gather_short_pct,87.9
pb_slice,bench_gather_solo_min_pct,100
pb_slice,bench_gather_solo_pct,100
pb_slice,bench_write_pct,100
pb_slice,bench_write_short_pct,100
pb_slice,bench_write_single_pct,100
pb_slice,cell_area_um2,3409.31
pb_slice,core_area_um2,17567.7
pb_slice,die_area_um2,18172.7
pb_slice,excepted_endpoints,0
pb_slice,exceptions,2
pb_slice,hold_slack_ns,0.013513
pb_slice,period_ns,0.943
pb_slice,power_mw,47.5047
pb_slice,setup_slack_ns,0.014132
pb_slice,synth_cells,15636
pb_slice,timed_endpoints,24852
pb_slice,wire_length_um,225526
skate_pb,bench_cycles,6517
skate_pb,bench_gather_one_slice_min_pct,100
skate_pb,bench_gather_pct,98.3
skate_pb,bench_gather_short_pct,87.9
skate_pb,bench_gather_solo_min_pct,100
skate_pb,bench_gather_solo_pct,100
skate_pb,bench_write_pct,100
skate_pb,bench_write_short_pct,100
skate_pb,bench_write_single_pct,100
skate_pb,cell_area_um2,9476.97
skate_pb,core_area_um2,249930
skate_pb,die_area_um2,251162
skate_pb,excepted_endpoints,708
skate_pb,exceptions,18
skate_pb,hold_slack_ns,0.005082
skate_pb,max_delays_ns,3.443
skate_pb,period_ns,0.943
skate_pb,power_mw,411.411
skate_pb,setup_slack_ns,0.007227
skate_pb,synth_cells,32221
skate_pb,timed_endpoints,61379
skate_pb,wire_length_um,2.29217e+06
skate_pb_eco1,bench_cycles,6371
skate_pb_eco1,bench_gather_one_slice_min_pct,100
skate_pb_eco1,bench_gather_pct,97.2
skate_pb_eco1,bench_gather_short_pct,87.6
skate_pb_eco1,bench_gather_solo_min_pct,100
skate_pb_eco1,bench_gather_solo_pct,100
skate_pb_eco1,bench_write_pct,100
skate_pb_eco1,bench_write_short_pct,100
skate_pb_eco1,bench_write_single_pct,100
skate_pb_eco1,cell_area_um2,9496.27
skate_pb_eco1,core_area_um2,249930
skate_pb_eco1,die_area_um2,251162
skate_pb_eco1,excepted_endpoints,708
skate_pb_eco1,exceptions,18
skate_pb_eco1,hold_slack_ns,0.006441
skate_pb_eco1,max_delays_ns,3.443
skate_pb_eco1,period_ns,0.943
skate_pb_eco1,power_mw,410.562
skate_pb_eco1,setup_slack_ns,0.003032
skate_pb_eco1,synth_cells,32133
skate_pb_eco1,timed_endpoints,61277
skate_pb_eco1,wire_length_um,2.26913e+06
skate_pb_revb,bench_cycles,6517
skate_pb_revb,bench_gather_one_slice_min_pct,100
skate_pb_revb,bench_gather_pct,98.3
skate_pb_revb,bench_gather_short_pct,87.9
skate_pb_revb,bench_gather_solo_min_pct,100
skate_pb_revb,bench_gather_solo_pct,100
skate_pb_revb,bench_write_pct,100
skate_pb_revb,bench_write_short_pct,100
skate_pb_revb,bench_write_single_pct,100
skate_pb_revb,cell_area_um2,10283.5
skate_pb_revb,core_area_um2,237411
skate_pb_revb,die_area_um2,238604
skate_pb_revb,excepted_endpoints,708
skate_pb_revb,exceptions,18
skate_pb_revb,hold_slack_ns,0.007523
skate_pb_revb,max_delays_ns,3.443
skate_pb_revb,period_ns,0.943
skate_pb_revb,power_mw,414.137
skate_pb_revb,setup_slack_ns,0.001841
skate_pb_revb,synth_cells,32221
skate_pb_revb,timed_endpoints,61379
skate_pb_revb,wire_length_um,2.28213e+06
skate_pb_revb_eco1,bench_cycles,6371
skate_pb_revb_eco1,bench_gather_one_slice_min_pct,100
skate_pb_revb_eco1,bench_gather_pct,97.2
skate_pb_revb_eco1,bench_gather_short_pct,87.6
skate_pb_revb_eco1,bench_gather_solo_min_pct,100
skate_pb_revb_eco1,bench_gather_solo_pct,100
skate_pb_revb_eco1,bench_write_pct,100
skate_pb_revb_eco1,bench_write_short_pct,100
skate_pb_revb_eco1,bench_write_single_pct,100
skate_pb_revb_eco1,cell_area_um2,9145.25
skate_pb_revb_eco1,core_area_um2,237411
skate_pb_revb_eco1,die_area_um2,238604
skate_pb_revb_eco1,excepted_endpoints,708
skate_pb_revb_eco1,exceptions,18
skate_pb_revb_eco1,hold_slack_ns,0.005931
skate_pb_revb_eco1,max_delays_ns,3.443
skate_pb_revb_eco1,period_ns,0.943
skate_pb_revb_eco1,power_mw,409.661
skate_pb_revb_eco1,setup_slack_ns,0.003489
skate_pb_revb_eco1,synth_cells,32133
skate_pb_revb_eco1,timed_endpoints,61277
skate_pb_revb_eco1,wire_length_um,2.27134e+06
