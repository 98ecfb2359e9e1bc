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
