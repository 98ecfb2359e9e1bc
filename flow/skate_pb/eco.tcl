set corners {slow fast}
set ::clock_tree_built 1
source flow/skate_pb/setup.tcl
open_stage route
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# EXTRACTED WIRES
# Both corners read the file, as the final reports do. Extracted in the
# session alone, the two corners read 6 to 20 ps apart from those reports.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
foreach corner $corners {
  read_spef -corner $corner $build/eco.spef
}
set before {}
foreach corner $corners {
  dict set before $corner [list [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# REPAIR
# The last misses on extracted wires are ingress inputs and a few cluster
# outputs in setup, and cluster and ingress inputs in hold at the fast corner.
# Limited to the cells of failing paths, the setup repair reached -0.5 ps,
# but timed in full it ended at -21.6 ps and was taken back, so every cell
# may be sized.
global_route -start_incremental
repair_timing -setup -skip_buffer_removal
repair_timing -hold -hold_margin 2 {*}[hold_misses_only]
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin 2 {*}[hold_misses_only]
set_case_analysis 0 [get_ports scan_en]

# Only new and resized cells may move.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
check_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_connect
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $build/reports/eco_drc.rpt \
  -droute_end_iter 40 -drc_report_iter_step 5 -verbose 1

set summary [open $build/reports/eco_summary.txt w]
foreach corner $corners {
  lassign [dict get $before $corner] setup hold
  puts $summary "$corner before eco wns [format %.1f $setup] hold [format %.1f $hold]"
}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
puts $summary "new or resized cells $changed"
close $summary

save_stage eco
