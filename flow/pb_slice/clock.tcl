set corners {slow fast}
source flow/pb_slice/setup.tcl
load_stage place
source tools/hooks/timing_aim.tcl

# TREE
# Strong buffers only, which keeps the tree at five or six levels.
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

# STATIC DROP
# The memories draw what the specification gives them, and the cells their
# power at the default activity. The top's M7 straps cross every M6 strap of
# the slice at 10.8 um, so the whole M6 grid is taken as fed.
foreach {master power} {fakeram_256x128 0.006 fakeram7_256x32 0.002} {
  foreach inst [get_cells -hierarchical -filter "ref_name == $master"] {
    set_pdnsim_inst_power -inst [get_full_name $inst] -power $power -corner slow
  }
}
set drop {}
foreach {net supply} {VDD 0.63 VSS 0.0} {
  analyze_power_grid -net $net -corner slow -source_type FULL -voltage_file $out/reports/clock_ir_$net.csv
  set worst 0.0
  set csv [open $out/reports/clock_ir_$net.csv]
  gets $csv
  while {[gets $csv line] >= 0} {
    set worst [expr {max($worst, abs([lindex [split $line ,] end] - $supply))}]
  }
  close $csv
  dict set drop $net [expr {100.0 * $worst / 0.63}]
}

set summary [open $out/reports/clock_summary.txt w]
foreach corner $corners {
  puts $summary "$corner wns [format %.1f [worst_slack -max -corner $corner]]"
  puts $summary "$corner tns [format %.1f [total_negative_slack -max -corner $corner]]"
  puts $summary "$corner hold [format %.1f [worst_slack -min -corner $corner]]"
}
puts $summary "utilization [format %.3f [rsz::utilization]]"
dict for {net percent} $drop {
  puts $summary "$net drop [format %.2f $percent]%"
}
close $summary

write_db $out/clock.odb
write_def $out/clock.def
