set corners {slow fast}
source flow/pb_slice/setup.tcl
load_stage place
set_signoff_aim

# TREE
# Strong buffers only, which keeps the tree at six levels.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -max_skew 30

# CONSTRAINTS BEHIND THE TREE
# Port budgets now count from the registers' mean arrival. The chains' shift
# paths need hold repair too, so scan_en is left free from here on.
set ::clock_tree_built 1
read_sdc $sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# REPAIR
# Hold keeps 8 ps in hand, as the slice reads 4 to 6 ps worse in flat timing.
# Each memory input needs about five buffers at the fast corner, so the
# repair may add more than its usual share.
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 8 -max_buffer_percent 40
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_clock_latency > $out/reports/clock_latency.txt
report_clock_skew > $out/reports/clock_skew.txt
report_clock_skew -hold >> $out/reports/clock_skew.txt
report_checks -path_delay max -group_path_count 30 -fields {slew cap fanout} > $out/reports/clock_setup.txt
report_checks -path_delay min -group_path_count 30 > $out/reports/clock_hold.txt
report_design_area > $out/reports/clock_area.txt

set summary [open $out/reports/clock_summary.txt w]
foreach corner $corners {
  puts $summary "$corner wns [format %.1f [worst_slack -max -corner $corner]]"
  puts $summary "$corner tns [format %.1f [total_negative_slack -max -corner $corner]]"
  puts $summary "$corner hold [format %.1f [worst_slack -min -corner $corner]]"
}
puts $summary "utilization [format %.3f [rsz::utilization]]"
close $summary

write_db $out/clock.odb
write_def $out/clock.def
