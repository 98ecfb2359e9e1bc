set corners {slow fast}
set ::clock_tree_built 1
source flow/skate_pb/setup.tcl
open_stage clock
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# The crowded gcells lie where the write bus leaves the west zone for the
# spine, by up to four tracks over the stock 25% on every layer. The upper
# layers keep 15% in hand, since the cells' pins crowd only M2 and M3.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
global_route -congestion_iterations 50 \
  -congestion_report_file $build/reports/grt_congestion.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 40 -fields {slew cap fanout} > $build/reports/grt_setup_before.txt
set before {}
foreach corner $corners {
  dict set before $corner [list [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# REPAIR ON ROUTED ESTIMATES
# repair_design is left out. At this top it buffered 37,000 nets into or over
# the slices for crosstalk, which no limit asks for, and the route then
# overflowed by 5,800 tracks.
global_route -start_incremental
repair_timing -setup {*}[failing_paths_only]

# The tree's repair kept 8 ps of hold in hand on estimated wires. Here only
# ends under 2 ps are repaired, and ends that meet that get no padding, which
# alone took 7,500 buffers, most of them on cluster outputs.
repair_hold -hold_margin 2 {*}[hold_misses_only]
set_case_analysis 1 [get_ports scan_en]
repair_hold -hold_margin 2 {*}[hold_misses_only]
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement
global_connect
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_repair.rpt

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 40 -fields {slew cap fanout} > $build/reports/grt_setup.txt
report_checks -path_delay min -group_path_count 30 > $build/reports/grt_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/grt_electrical.txt
report_design_area > $build/reports/grt_area.txt
source flow/skate_pb/clock_report.tcl

set summary [open $build/reports/grt_summary.txt w]
foreach corner $corners {
  lassign [dict get $before $corner] setup hold
  puts $summary "$corner before repair wns [format %.1f $setup] hold [format %.1f $hold]"
}
foreach corner $corners {
  puts $summary "$corner wns [format %.1f [worst_slack -max -corner $corner]]"
  puts $summary "$corner tns [format %.1f [total_negative_slack -max -corner $corner]]"
  puts $summary "$corner hold [format %.1f [worst_slack -min -corner $corner]]"
}
puts $summary "utilization [format %.3f [rsz::utilization]]"
puts -nonewline $summary [clock_arrivals]
close $summary

save_stage grt
