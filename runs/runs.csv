run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
pb_slice_synth_1,pb_slice,synthesis,,,,,,8121.5,pb_slice_first_placement.rst
pb_slice_place_1,pb_slice,placement,41.1,0.0,-7.1,,,,pb_slice_first_placement.rst
pb_slice_place_2,pb_slice,placement,44.9,0.0,-7.3,,,,pb_slice_first_placement.rst
pb_slice_place_3,pb_slice,placement,37.3,0.0,-8.4,,,8760,pb_slice_first_placement.rst
pb_slice_clock_1,pb_slice,clock tree,-6.4,,-23.6,,,,pb_slice_first_clock_tree.rst
pb_slice_clock_2,pb_slice,clock tree,-5.8,-35.8,3.5,,,,pb_slice_first_clock_tree.rst
pb_slice_place_4,pb_slice,placement,-31.7,-31.7,-3.9,,,,pb_slice_repair_over_macros.rst
pb_slice_place_5,pb_slice,placement,36.9,0.0,-3.9,,,,pb_slice_repair_over_macros.rst
pb_slice_clock_3,pb_slice,clock tree,-4.7,-35.2,-1.1,0,,,pb_slice_repair_over_macros.rst
skate_pb_synth_1,skate_pb,synthesis,,,,,,,skate_pb_first_placement.rst
skate_pb_place_1,skate_pb,placement,-25.1,-319.7,36.1,,,,skate_pb_first_placement.rst
skate_pb_route_1,skate_pb,global route trial,-208.9,-87857.0,,510,,,skate_pb_first_placement.rst
skate_pb_synth_2,skate_pb,synthesis,,,,,,77019.4,skate_pb_first_placement.rst
skate_pb_place_2,skate_pb,placement,-117.8,-4270.9,37.2,,,,skate_pb_first_placement.rst
skate_pb_place_3,skate_pb,placement,-177.6,-1284.1,39.2,,,,skate_pb_first_placement.rst
skate_pb_place_4,skate_pb,placement,-66.9,-1279.1,20.9,,,,skate_pb_first_placement.rst
skate_pb_place_5,skate_pb,placement,-45.7,-1117.1,20.7,,,,skate_pb_first_placement.rst
skate_pb_place_6,skate_pb,placement,-121.8,-6256.7,21.0,,,150086,skate_pb_first_placement.rst
skate_pb_place_7,skate_pb,placement,-1880.1,-2171480.6,24.6,,,,skate_pb_first_placement.rst
skate_pb_place_8,skate_pb,placement,-115.5,-2912.1,19.0,,,150086,skate_pb_first_placement.rst
skate_pb_route_2,skate_pb,global route trial,-142.2,-34698.6,,1198,,,skate_pb_first_placement.rst
skate_pb_place_9,skate_pb,placement,-131.2,-3144.5,20.6,,,,skate_pb_first_placement.rst
skate_pb_place_10,skate_pb,placement,32.3,0.0,18.4,,,,skate_pb_first_placement.rst
skate_pb_place_11,skate_pb,placement,46.8,0.0,16.3,,,150086,skate_pb_first_placement.rst
skate_pb_route_3,skate_pb,global route trial,-116.1,-11277.9,,1858,,,skate_pb_first_placement.rst
skate_pb_place_12,skate_pb,placement,-49.1,-636.5,20.9,,,,skate_pb_first_placement.rst
skate_pb_route_4,skate_pb,global route trial,-116.2,-18516.5,,3007,,,skate_pb_first_placement.rst
pb_slice_place_6,pb_slice,placement,39.6,0.0,20.2,,,,pb_slice_early_signoff.rst
pb_slice_clock_4,pb_slice,clock tree,6.4,0.0,-1.1,,,,pb_slice_early_signoff.rst
skate_pb_synth_3,skate_pb,synthesis,,,,,,,skate_pb_first_placement.rst
skate_pb_place_13,skate_pb,placement,27.0,0.0,20.7,,,,skate_pb_first_placement.rst
skate_pb_place_14,skate_pb,placement,28.5,0.0,19.6,,,,skate_pb_first_placement.rst
pb_slice_place_7,pb_slice,placement,45.3,0.0,10.3,,,9002,pb_slice_return_depth_15.rst
pb_slice_clock_5,pb_slice,clock tree,1.1,0.0,1.0,,,9391,pb_slice_return_depth_15.rst
skate_pb_place_15,skate_pb,placement,34.1,0.0,20.7,,,,skate_pb_slice_outline.rst
skate_pb_flat_1,skate_pb,flat clock tree,-31.0,-112.2,6.3,,,,own_checks_placed.rst
pb_slice_route_1,pb_slice,global route,1.8,0.0,6.7,0,,9498,pb_slice_first_signoff.rst
pb_slice_route_2,pb_slice,detailed route,4.0,0.0,7.0,0,0,9500,pb_slice_first_signoff.rst
pb_slice_signoff_1,pb_slice,sign-off,10.4,0.0,12.7,0,0,9500,pb_slice_first_signoff.rst
pb_slice_eco_1,pb_slice,ECO,-30.6,-114.1,7.0,0,0,,pb_slice_first_signoff.rst
pb_slice_eco_2,pb_slice,ECO,-4.5,-4.5,7.0,0,0,,pb_slice_first_signoff.rst
pb_slice_eco_3,pb_slice,ECO,0.9,0.0,7.0,0,0,9500,pb_slice_first_signoff.rst
pb_slice_signoff_2,pb_slice,sign-off,8.7,0.0,12.7,0,0,9500,pb_slice_first_signoff.rst
pb_slice_eco_4,pb_slice,ECO,1.0,0.0,7.0,0,0,9500,pb_slice_first_signoff.rst
pb_slice_signoff_3,pb_slice,sign-off,8.5,0.0,12.7,0,0,9500,pb_slice_first_signoff.rst
skate_pb_clock_1,skate_pb,clock tree,3.7,0.0,8.1,,,,skate_pb_route.rst
skate_pb_route_5,skate_pb,global route,-104.0,-1187.8,9.4,3263,,,skate_pb_route.rst
skate_pb_route_6,skate_pb,global route,-80.5,-305.6,3.6,1023,,,skate_pb_route.rst
skate_pb_route_7,skate_pb,global route,13.7,0.0,3.0,189,,,skate_pb_route.rst
skate_pb_final_1,skate_pb,detailed route,16.2,0.0,-6.2,,0,,skate_pb_route.rst
skate_pb_clock_2,skate_pb,clock tree,3.7,0.0,8.3,,,,skate_pb_route.rst
skate_pb_route_8,skate_pb,global route,-4.8,-9.5,2.7,117,,,skate_pb_route.rst
skate_pb_final_2,skate_pb,ECO and fill,-25.6,-53.1,2.2,0,0,156039,skate_pb_route.rst
skate_pb_final_3,skate_pb,ECO and fill,-26.0,-53.5,1.6,0,0,156039,skate_pb_route.rst
pb_slice_signoff_4,pb_slice,sign-off,8.5,0.0,12.7,0,0,3448,pb_slice_first_signoff.rst
skate_pb_signoff_1,skate_pb,sign-off,-29.6,-181.6,-2.0,0,,,skate_pb_first_signoff.rst
pb_slice_final_8,pb_slice,ECO and fill,8.4,0.0,6.3,0,0,,pb_slice_clock_tree_slvt.rst
skate_pb_final_5,skate_pb,ECO and fill,5.9,0.0,7.5,0,0,,skate_pb_closure.rst
skate_pb_slack_7,skate_pb,sign-off slack,15.8,0.0,2.6,,,,skate_pb_closure.rst
skate_pb_revb_place_3,skate_pb_revb,placement,39.5,0.0,,,,,skate_pb_revb_flow.rst
skate_pb_revb_final_3,skate_pb_revb,ECO and fill,2.7,0.0,5.7,0,0,,skate_pb_revb_flow.rst
pb_slice_signoff_5,pb_slice,sign-off,16.5,0.0,12.8,0,0,,release_1_0.rst
skate_pb_signoff_2,skate_pb,sign-off,15.9,0.0,2.6,0,0,,release_1_0.rst
skate_pb_revb_signoff_1,skate_pb_revb,sign-off,6.6,0.0,6.4,0,0,,release_1_0.rst
skate_pb_final_6,skate_pb,ECO and fill,5.9,0.0,7.5,0,0,,release_1_0_1.rst
skate_pb_revb_final_4,skate_pb_revb,ECO and fill,1.0,0.0,6.9,0,0,,release_1_0_1.rst
skate_pb_slack_8,skate_pb,sign-off timing,16.6,0.0,3.0,,,,release_1_0_1.rst
skate_pb_revb_slack_1,skate_pb_revb,sign-off timing,9.5,0.0,6.4,,,,release_1_0_1.rst
pb_slice_signoff_6,pb_slice,sign-off,16.5,0.0,12.8,0,0,,release_1_0_1.rst
skate_pb_signoff_3,skate_pb,sign-off,16.6,0.0,3.0,0,0,,release_1_0_1.rst
skate_pb_revb_signoff_2,skate_pb_revb,sign-off,9.5,0.0,6.4,0,0,,release_1_0_1.rst
skate_pb_final_7,skate_pb,ECO and fill,0.5,0.0,6.7,0,0,,top_hold_buffers.rst
skate_pb_final_8,skate_pb,ECO and fill,5.0,0.0,6.6,0,0,,top_hold_buffers.rst
skate_pb_final_9,skate_pb,ECO and fill,-162.9,-499.4,4.1,0,0,,top_hold_buffers.rst
skate_pb_final_10,skate_pb,ECO and fill,0.8,0.0,7.4,0,0,,top_hold_buffers.rst
skate_pb_final_11,skate_pb,ECO and fill,1.2,0.0,4.3,0,0,,top_hold_buffers.rst
skate_pb_final_12,skate_pb,ECO and fill,4.8,0.0,4.2,0,0,,top_hold_buffers.rst
skate_pb_final_13,skate_pb,ECO and fill,4.8,0.0,6.8,0,0,,top_hold_buffers.rst
skate_pb_revb_final_5,skate_pb_revb,ECO and fill,0.1,0.0,7.9,0,0,,top_hold_buffers.rst
skate_pb_slack_9,skate_pb,sign-off timing,7.4,0.0,2.8,,,,top_hold_buffers.rst
skate_pb_revb_slack_2,skate_pb_revb,sign-off timing,3.2,0.0,4.6,,,,top_hold_buffers.rst
pb_slice_signoff_7,pb_slice,sign-off,16.5,0.0,12.8,0,0,,top_hold_buffers.rst
skate_pb_signoff_4,skate_pb,sign-off,7.4,0.0,2.8,0,0,,top_hold_buffers.rst
skate_pb_revb_signoff_3,skate_pb_revb,sign-off,3.2,0.0,4.6,0,0,,top_hold_buffers.rst
pb_slice_signoff_8,pb_slice,sign-off,16.5,0.0,12.8,0,0,,release_1_1.rst
skate_pb_signoff_5,skate_pb,sign-off,7.4,0.0,2.8,0,0,,release_1_1.rst
skate_pb_revb_signoff_4,skate_pb_revb,sign-off,3.2,0.0,4.6,0,0,,release_1_1.rst
pb_slice_signoff_9,pb_slice,sign-off,13.9,0.0,10.5,0,0,3351.4,release_1_2.rst
skate_pb_slack_6,skate_pb,sign-off slack only,2.8,0.0,6.4,,,,release_1_2.rst
skate_pb_revb_slack_5,skate_pb_revb,sign-off slack only,3.5,0.0,5.9,,,,release_1_2.rst
pb_slice_metal_trial_1,pb_slice,metal-only trial,13.9,0.0,10.5,,0,,release_1_2.rst
skate_pb_metal_trial_1,skate_pb,metal-only trial,2.8,0.0,6.4,,0,,release_1_2.rst
skate_pb_revb_figures_5,skate_pb_revb,sign-off placement power routing only,,,,,,9145.2,release_1_2.rst
pb_slice_signoff_10,pb_slice,sign-off,13.9,0.0,10.5,0,0,3351.4,release_1_2.rst
skate_pb_signoff_6,skate_pb,sign-off,2.8,0.0,6.4,0,0,9496.3,release_1_2.rst
skate_pb_revb_signoff_5,skate_pb_revb,sign-off,3.5,0.0,5.9,0,0,9145.2,release_1_2.rst
pb_slice_signoff_11,pb_slice,sign-off,13.9,0.0,10.5,0,0,3351.4,release_1_2.rst
skate_pb_signoff_7,skate_pb,sign-off,2.8,0.0,6.4,0,0,9496.3,release_1_2.rst
skate_pb_revb_signoff_6,skate_pb_revb,sign-off,3.5,0.0,5.9,0,0,9145.2,release_1_2.rst
skate_pb_eco1_eco_1,skate_pb_eco1,metal-only ECO,-243.0,,2.5,,0,9496.3,release_1_3.rst
skate_pb_revb_eco1_eco_1,skate_pb_revb_eco1,metal-only ECO,-197.1,,6.5,,0,9145.2,release_1_3.rst
skate_pb_eco1_eco_2,skate_pb_eco1,metal-only ECO,5.8,,2.5,,0,9496.3,release_1_3.rst
skate_pb_revb_eco1_eco_2,skate_pb_revb_eco1,metal-only ECO,-31.9,,6.5,,0,9145.2,release_1_3.rst
skate_pb_eco1_eco_3,skate_pb_eco1,metal-only ECO,5.8,,2.5,,0,9496.3,release_1_3.rst
skate_pb_revb_eco1_eco_3,skate_pb_revb_eco1,metal-only ECO,-2.0,,6.5,,0,9145.2,release_1_3.rst
skate_pb_eco1_eco_4,skate_pb_eco1,metal-only ECO,5.8,,2.5,,0,9496.3,release_1_3.rst
skate_pb_revb_eco1_eco_4,skate_pb_revb_eco1,metal-only ECO,-2.0,,6.5,,0,9145.2,release_1_3.rst
skate_pb_eco1_signoff_1,skate_pb_eco1,sign-off (stopped),,,,,,9496.3,release_1_3.rst
skate_pb_eco1_signoff_2,skate_pb_eco1,sign-off (stopped),,,,,,9496.3,release_1_3.rst
skate_pb_eco1_signoff_3,skate_pb_eco1,sign-off,2.9,0.0,6.4,0,0,9496.3,release_1_3.rst
skate_pb_revb_eco1_signoff_1,skate_pb_revb_eco1,sign-off,3.2,0.0,5.9,0,0,9145.2,release_1_3.rst
skate_pb_eco1_function_1,skate_pb_eco1,sign-off (function checks),,,,,,9496.3,release_1_3.rst
skate_pb_eco1_drc_seed2,skate_pb_eco1,DRC --seed 2,,,,,0,,release_1_3.rst
skate_pb_revb_eco1_drc_seed2,skate_pb_revb_eco1,DRC --seed 2,,,,,0,,release_1_3.rst
skate_pb_revb_eco1_drc_seed3,skate_pb_revb_eco1,DRC --seed 3,,,,,0,,release_1_3.rst
skate_pb_eco1_drc_seed3,skate_pb_eco1,DRC --seed 3,,,,,0,,release_1_3.rst
skate_pb_eco1_eco_5,skate_pb_eco1,metal-only ECO (other nets held),5.8,,2.5,,0,9496.3,release_1_3.rst
skate_pb_revb_eco1_eco_5,skate_pb_revb_eco1,metal-only ECO (other nets held),-2.0,,6.5,,0,9145.2,release_1_3.rst
skate_pb_eco1_frozen_1,skate_pb_eco1,sign-off (frozen and goals),,,,,,9496.3,release_1_3.rst
skate_pb_revb_eco1_frozen_1,skate_pb_revb_eco1,sign-off (frozen and goals),,,,,,9145.2,release_1_3.rst
skate_pb_eco1_slack_1,skate_pb_eco1,sign-off (slack and electrical),3.2,0.0,6.4,,,9496.3,release_1_3.rst
skate_pb_revb_eco1_slack_1,skate_pb_revb_eco1,sign-off (slack and electrical),3.3,0.0,5.2,,,9145.2,release_1_3.rst
skate_pb_eco1_eco_6,skate_pb_eco1,metal-only ECO (other nets held),5.8,,2.5,,0,9496.3,release_1_3.rst
skate_pb_revb_eco1_eco_6,skate_pb_revb_eco1,metal-only ECO (other nets held),-2.0,,6.5,,0,9145.2,release_1_3.rst
pb_slice_signoff_12,pb_slice,sign-off,13.9,0.0,10.5,0,0,3351.4,release_1_3.rst
skate_pb_signoff_8,skate_pb,sign-off,2.8,0.0,6.4,0,0,9496.3,release_1_3.rst
skate_pb_revb_signoff_7,skate_pb_revb,sign-off,3.5,0.0,5.9,0,0,9145.2,release_1_3.rst
skate_pb_eco1_signoff_4,skate_pb_eco1,sign-off (failed: rebuilt),3.0,0.0,6.4,0,0,9496.3,release_1_3.rst
skate_pb_revb_eco1_signoff_2,skate_pb_revb_eco1,sign-off (stopped),,,,,,9145.2,release_1_3.rst
skate_pb_eco1_eco_7,skate_pb_eco1,metal-only ECO (other nets held),5.8,,2.5,,0,9496.3,release_1_3.rst
skate_pb_revb_eco1_eco_7,skate_pb_revb_eco1,metal-only ECO (other nets held),-2.0,,6.5,,0,9145.2,release_1_3.rst
skate_pb_eco1_signoff_5,skate_pb_eco1,sign-off,3.0,0.0,6.4,0,0,9496.3,release_1_3.rst
skate_pb_eco1_drc_seed2_2,skate_pb_eco1,DRC --seed 2,,,,,0,,release_1_3.rst
skate_pb_revb_eco1_drc_seed2_2,skate_pb_revb_eco1,DRC --seed 2,,,,,0,,release_1_3.rst
skate_pb_revb_eco1_signoff_3,skate_pb_revb_eco1,sign-off,3.5,0.0,5.9,0,0,9145.2,release_1_3.rst
skate_pb_eco1_drc_seed3_2,skate_pb_eco1,DRC --seed 3,,,,,0,,release_1_3.rst
ci_695375d,all,CI (.ci/run),,,,,,,release_1_3.rst
skate_pb_revb_eco1_drc_seed3_2,skate_pb_revb_eco1,DRC --seed 3,,,,,0,,release_1_3.rst
skate_pb_revb_eco1_port_in_data364,skate_pb_revb_eco1,port paths (make eco1-port),34.34,,135.42,,,,release_1_3.rst
pb_slice_signoff_13,pb_slice,sign-off (release run),13.9,0.0,10.5,0,0,3351.4,release_1_3.rst
skate_pb_signoff_9,skate_pb,sign-off (release run),2.8,0.0,6.4,0,0,9496.3,release_1_3.rst
skate_pb_revb_signoff_8,skate_pb_revb,sign-off (release run),3.5,0.0,5.9,0,0,9145.2,release_1_3.rst
skate_pb_eco1_signoff_6,skate_pb_eco1,sign-off (release run),3.0,0.0,6.4,0,0,9496.3,release_1_3.rst
skate_pb_revb_eco1_signoff_4,skate_pb_revb_eco1,sign-off (release run),3.5,0.0,5.9,0,0,9145.2,release_1_3.rst
skate_pb_eco1_drc_seed4,skate_pb_eco1,DRC --seed 4,,,,,0,,release_1_3.rst
skate_pb_revb_eco1_drc_seed4,skate_pb_revb_eco1,DRC --seed 4,,,,,0,,release_1_3.rst
ci_3937658,all,CI (.ci/run),,,,,,,release_1_3.rst
skate_pb_eco1_drc_seed5,skate_pb_eco1,DRC --seed 5,,,,,0,,release_1_3.rst
skate_pb_eco1_drc_seed6,skate_pb_eco1,DRC --seed 6,,,,,0,,release_1_3.rst
skate_pb_revb_eco1_drc_seed5,skate_pb_revb_eco1,DRC --seed 5,,,,,0,,release_1_3.rst
skate_pb_revb_eco1_drc_seed6,skate_pb_revb_eco1,DRC --seed 6,,,,,0,,release_1_3.rst
skate_pb_eco1_drc_seed7,skate_pb_eco1,DRC --seed 7,,,,,0,,release_1_3.rst
skate_pb_revb_eco1_drc_seed7,skate_pb_revb_eco1,DRC --seed 7,,,,,0,,release_1_3.rst
pb_slice_slack_14a,pb_slice,signoff --only slack (grant loop 265/215),3.7,,12.7,,,,release_1_4.rst
pb_slice_slack_14b,pb_slice,signoff --only slack (grant loop 215/190),1.5,,12.9,,,,release_1_4.rst
pb_slice_slack_14c,pb_slice,signoff --only slack (pins kept),14.1,,13.5,,,,release_1_4.rst
skate_pb_slack_14a,skate_pb,signoff --only slack,-3.1,-6.1,1.9,,,,release_1_4.rst
skate_pb_revb_slack_14a,skate_pb_revb,signoff --only slack (electrical failed),6.4,,4.4,,,,release_1_4.rst
skate_pb_slack_14b,skate_pb,signoff --only slack (hold buffer flavors),8.4,,3.1,,,,release_1_4.rst
skate_pb_revb_slack_14b,skate_pb_revb,signoff --only slack (hold buffer flavors),9.7,,6.0,,,,release_1_4.rst
skate_pb_slack_14c,skate_pb,signoff --only slack (pins kept),7.2,,5.1,,,,release_1_4.rst
skate_pb_revb_slack_14c,skate_pb_revb,signoff --only slack (pins kept),-2.7,-2.7,7.5,,,,release_1_4.rst
skate_pb_slack_14d,skate_pb,signoff --only slack (hold floor),7.2,,5.1,,,,release_1_4.rst
skate_pb_revb_slack_14d,skate_pb_revb,signoff --only slack (hold floor),1.4,,7.5,,,,release_1_4.rst
pb_slice_signoff_14,pb_slice,sign-off (recording run),14.1,0.0,13.5,0,0,3409.3,release_1_4.rst
skate_pb_signoff_10,skate_pb,sign-off (recording run; RTL check failed),7.2,0.0,5.1,0,0,9477.0,release_1_4.rst
skate_pb_rtl_14,skate_pb,signoff --only rtl (retimed list),,,,,,,release_1_4.rst
skate_pb_signoff_11,skate_pb,sign-off (recording run),7.2,0.0,5.1,0,0,9477.0,release_1_4.rst
skate_pb_revb_signoff_9,skate_pb_revb,sign-off (recording run),1.4,0.0,7.5,0,0,10293.1,release_1_4.rst
skate_pb_flat_14,skate_pb,flat timing (make checks),30.3,0.0,2.1,,,,release_1_4.rst
skate_pb_revb_flat_14,skate_pb_revb,flat timing (make checks),15.1,0.0,-2.3,,,,release_1_4.rst
ci_af3eb11,all,CI (.ci/run),,,,,,,release_1_4.rst
ci_253eee7,all,CI (.ci/run),,,,,,,release_1_4.rst
skate_pb_revb_slack_14e,skate_pb_revb,signoff --only slack (side-branch hold),1.8,,7.5,,,,release_1_4.rst
pb_slice_signoff_15,pb_slice,sign-off (second recording run),14.1,0.0,13.5,0,0,3409.3,release_1_4.rst
skate_pb_signoff_12,skate_pb,sign-off (second recording run),7.2,0.0,5.1,0,0,9477.0,release_1_4.rst
skate_pb_revb_signoff_10,skate_pb_revb,sign-off (second recording run),1.8,0.0,7.5,0,0,10283.5,release_1_4.rst
skate_pb_flat_14b,skate_pb,flat timing (make checks),30.3,0.0,2.1,,,,release_1_4.rst
skate_pb_revb_flat_14b,skate_pb_revb,flat timing (make checks),15.0,0.0,5.0,,,,release_1_4.rst
pb_slice_signoff_16,pb_slice,sign-off (release run),14.1,0.0,13.5,0,0,3409.3,release_1_4.rst
skate_pb_signoff_13,skate_pb,sign-off (release run),7.2,0.0,5.1,0,0,9477.0,release_1_4.rst
skate_pb_revb_signoff_11,skate_pb_revb,sign-off (release run),1.8,0.0,7.5,0,0,10283.5,release_1_4.rst
pb_slice_signoff_17,pb_slice,sign-off (release run from a fresh clone),14.1,0.0,13.5,0,0,3409.3,release_1_4.rst
skate_pb_signoff_14,skate_pb,sign-off (release run from a fresh clone),7.2,0.0,5.1,0,0,9477.0,release_1_4.rst
skate_pb_revb_signoff_12,skate_pb_revb,sign-off (release run from a fresh clone),1.8,0.0,7.5,0,0,10283.5,release_1_4.rst
skate_pb_flat_14c,skate_pb,flat timing (make checks in the release run from a fresh clone),30.3,0.0,2.1,,,,release_1_4.rst
skate_pb_revb_flat_14c,skate_pb_revb,flat timing (make checks in the release run from a fresh clone),15.0,0.0,5.0,,,,release_1_4.rst
