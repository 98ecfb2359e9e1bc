set corners {slow fast}
source flow/pb_slice/setup.tcl

# The port budgets count from the registers' mean arrival behind the tree,
# and scan_en stays free so that the shift paths keep their hold repair.
set ::clock_tree_built 1
load_stage clock
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# The router stops with an error where overflow remains, so a saved stage has
# none.
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_iterations 50 \
  -congestion_report_file $out/reports/grt_congestion.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 > $out/reports/grt_setup_before.txt
set before {}
foreach corner $corners {
  dict set before $corner [list [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# REPAIR ON ROUTED ESTIMATES
# Hold keeps the clock tree's 8 ps in hand for flat timing at the top.
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 8 -max_buffer_percent 10
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $out/reports/grt_congestion_repair.rpt

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 30 -fields {slew cap fanout} > $out/reports/grt_setup.txt
report_checks -path_delay min -group_path_count 30 > $out/reports/grt_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/grt_electrical.txt
report_design_area > $out/reports/grt_area.txt

set summary [open $out/reports/grt_summary.txt w]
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
close $summary

write_guides $out/route.guide
write_db $out/grt.odb
