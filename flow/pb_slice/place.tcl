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

# SPARE CELLS
# Lines of groups where the logic is: the strip under the memories, each data
# channel, the middle below the link memory and the middle on either side of
# it (the floorplan notes, Spare cells). Each region stops 2.16 um short of
# the memories, as the rows do.
source flow/spares/spares.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
  expr {double($value) / $dbu}
}] core_left core_bottom core_right core_top
set keep 2.16
set data_boxes {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set box [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend data_boxes $box }
    fakeram7_256x32 { set link_box $box }
  }
}
set data_boxes [lsort -real -index 0 $data_boxes]
set macro_bottom [tcl::mathfunc::min {*}[lmap box $data_boxes { lindex $box 1 }]]
lassign $link_box link_left link_bottom link_right
set channel {}
foreach {left right} {0 1 2 3} {
  lappend channel [list [expr {[lindex $data_boxes $left 2] + $keep}] [expr {[lindex $data_boxes $right 0] - $keep}]]
}
set middle_left [expr {[lindex $data_boxes 1 2] + $keep}]
set middle_right [expr {[lindex $data_boxes 2 0] - $keep}]
set centres [concat \
  [spare_line $core_left $core_bottom $core_right [expr {$macro_bottom - $keep}]] \
  [spare_line [lindex $channel 0 0] $macro_bottom [lindex $channel 0 1] $core_top] \
  [spare_line $middle_left $macro_bottom $middle_right [expr {$link_bottom - $keep}]] \
  [spare_line $middle_left $link_bottom [expr {$link_left - $keep}] $core_top] \
  [spare_line [expr {$link_right + $keep}] $link_bottom $middle_right $core_top] \
  [spare_line [lindex $channel 1 0] $macro_bottom [lindex $channel 1 1] $core_top]]
insert_spares $centres $out/reports/spares.txt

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
