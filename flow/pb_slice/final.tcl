set corners {slow fast}
source flow/pb_slice/setup.tcl
set ::clock_tree_built 1
load_stage eco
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
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells [concat $fillers $tap_master] $out/final.v

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
foreach corner $corners {
  read_spef -corner $corner $out/final.spef
}

# REPORTS
# Functional mode, with scan_en held at 0 as the constraints give it.
report_checks -path_delay max -group_path_count 30 -fields {slew cap fanout} > $out/reports/final_setup.txt
report_checks -path_delay min -group_path_count 30 > $out/reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/final_electrical.txt
report_clock_skew > $out/reports/final_skew.txt
report_design_area > $out/reports/final_area.txt

set summary [open $out/reports/final_summary.txt w]
foreach corner $corners {
  puts $summary "$corner wns [format %.1f [worst_slack -max -corner $corner]]"
  puts $summary "$corner tns [format %.1f [total_negative_slack -max -corner $corner]]"
  puts $summary "$corner hold [format %.1f [worst_slack -min -corner $corner]]"
}
puts $summary "utilization [format %.3f [rsz::utilization]]"
close $summary
