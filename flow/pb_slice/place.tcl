source flow/pb_slice/setup.tcl
load_stage scan
source tools/hooks/timing_aim.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.65

# SCAN CHAINS
# Stitched by location once the flops have their places.
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains 2
source flow/scan/stitch.tcl
global_connect

# REPAIR
# scan_en is held by case analysis in the functional mode, and its net still
# needs a buffer tree.
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup
detailed_placement

# Repair can put a buffer over a macro, on the straight line from a channel to
# a pin below the memory, and legalization then moves it 10 um or more. A
# second pass repairs from the legal places.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 30 -fields {slew cap fanout} > $out/reports/place_setup.txt
report_checks -path_delay min -group_path_count 10 > $out/reports/place_hold.txt
report_design_area > $out/reports/place_area.txt
report_cell_usage > $out/reports/place_cells.txt

set summary [open $out/reports/place_summary.txt w]
puts $summary "wns [format %.1f [worst_slack -max]]"
puts $summary "tns [format %.1f [total_negative_slack -max]]"
puts $summary "hold [format %.1f [worst_slack -min]]"
puts $summary "utilization [format %.3f [rsz::utilization]]"
close $summary

write_db $out/place.odb
write_def $out/place.def
