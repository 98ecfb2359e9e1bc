set corners {slow fast}
set ::clock_tree_built 1
source flow/skate_pb/setup.tcl
open_stage eco
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

# FILL
# Signals start on M2, so the decaps' M1 shapes meet no wire.
set fillers {}
foreach flavor {L R SL} {
  foreach master {DECAPx10 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${master}_ASAP7_75t_$flavor
  }
}
filler_placement $fillers
global_connect
check_placement

# DATABASE AND DEF
# Both are written before extraction, which drops the router's patches.
save_stage final
write_verilog -remove_cells [concat $fillers $tap_master] $build/final.v

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $corners {
  read_spef -corner $corner $build/final.spef
}

# REPORTS
# Functional mode, with scan_en held at 0 as the constraints give it.
source flow/skate_pb/clock_report.tcl
report_checks -path_delay max -group_path_count 40 -fields {slew cap fanout} > $build/reports/final_setup.txt
report_checks -path_delay min -group_path_count 30 > $build/reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_electrical.txt
report_clock_latency -include_internal_latency > $build/reports/final_latency.txt
report_design_area > $build/reports/final_area.txt

set summary [open $build/reports/final_summary.txt w]
foreach corner $corners {
  puts $summary "$corner wns [format %.1f [worst_slack -max -corner $corner]]"
  puts $summary "$corner tns [format %.1f [total_negative_slack -max -corner $corner]]"
  puts $summary "$corner hold [format %.1f [worst_slack -min -corner $corner]]"
}
puts $summary "utilization [format %.3f [rsz::utilization]]"
puts -nonewline $summary [clock_arrivals]
close $summary
