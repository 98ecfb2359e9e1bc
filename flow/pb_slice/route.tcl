set corners {slow fast}
source flow/pb_slice/setup.tcl
set ::clock_tree_built 1
load_stage grt
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# DETAILED ROUTE
# The kit has no antenna rules, so no repair follows.
detailed_route -output_drc $out/reports/route_drc.rpt \
  -droute_end_iter 40 -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $out/reports/route_antennas.txt

write_db $out/route.odb
