set corners {slow fast}
set ::clock_tree_built 1
source flow/skate_pb/setup.tcl
open_stage grt
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

# DETAILED ROUTE
# The kit has no antenna rules, so no repair follows.
detailed_route -output_drc $build/reports/route_drc.rpt \
  -droute_end_iter 40 -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $build/reports/route_antennas.txt

save_stage route
