set corners {slow fast}
source flow/skate_pb/setup.tcl
open_stage place
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# TRUNK GEOMETRY
# Each slice's clock pin sits at the middle of its spine edge, so the north
# and south slices of a column share one x. The trunk runs along the spine's
# centre line and has one tap for each column.
set north_edge {}
set south_edge {}
set column_pins {}
foreach inst [$block getInsts] {
  if {[scan [$inst getName] u_slice%d%s index rest] != 1} continue
  set pin_box [[$inst findITerm clk] getBBox]
  dict lappend column_pins [expr {$index % 4}] [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {$index < 4} {
    lappend north_edge [[$inst getBBox] yMin]
  } else {
    lappend south_edge [[$inst getBBox] yMax]
  }
}
set spine_y [expr {([tcl::mathfunc::min {*}$north_edge] + [tcl::mathfunc::max {*}$south_edge]) / 2}]
set tap_x [lmap column {0 1 2 3} { lindex [dict get $column_pins $column] 0 }]

# TRUNK
# Strong buffers every 130 to 200 um from the southwest pin to the middle of
# the spine, then a balanced split to the column taps, so that every tap is
# reached through the same number of buffers and about the same wire.
set trunk_master [$db findMaster BUFx24_ASAP7_75t_L]
set trunk_nets {}
set trunk_insts {}

proc trunk_buffer {name x y input} {
  global block trunk_master trunk_nets trunk_insts
  set inst [odb::dbInst_create $block $trunk_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend trunk_insts $inst
  lappend trunk_nets $input
  return $output
}

set core [$block getCoreArea]
set pin_box [[$block findBTerm clk] getBBox]
set west_x [expr {[$core xMin] + round(2 * $dbu)}]
set root_x [expr {([lindex $tap_x 0] + [lindex $tap_x 3]) / 2}]
set left_x [expr {([lindex $tap_x 0] + [lindex $tap_x 1]) / 2}]
set right_x [expr {([lindex $tap_x 2] + [lindex $tap_x 3]) / 2}]

# The pin net is cut loose from its sinks, which go to the taps below.
set sinks [$clock_net getITerms]
foreach iterm $sinks {
  $iterm disconnect
}
set net [trunk_buffer clock_trunk_pin $west_x [$pin_box yMax] $clock_net]
set net [trunk_buffer clock_trunk_corner [expr {$west_x + round(18 * $dbu)}] $spine_y $net]
set span [expr {$root_x - $west_x - round(18 * $dbu)}]
set steps [expr {int(ceil($span / (150.0 * $dbu)))}]
for {set step 1} {$step < $steps} {incr step} {
  set x [expr {$west_x + round(18 * $dbu) + $step * $span / $steps}]
  set net [trunk_buffer clock_trunk_$step $x $spine_y $net]
}
set root [trunk_buffer clock_trunk_root $root_x $spine_y $net]
set left [trunk_buffer clock_trunk_west $left_x $spine_y $root]
set right [trunk_buffer clock_trunk_east $right_x $spine_y $root]
set tap_nets {}
foreach column {0 1 2 3} x $tap_x half [list $left $left $right $right] {
  lappend tap_nets [trunk_buffer clock_tap_$column $x $spine_y $half]
}
lappend trunk_nets {*}$tap_nets

# SINKS TO TAPS
# Every register, clock gate and slice clock pin hangs on the tap of its
# column. The west zone goes with column 0 and the east zone with column 3.
set bounds [list [expr {([lindex $tap_x 0] + [lindex $tap_x 1]) / 2}] \
  [expr {([lindex $tap_x 1] + [lindex $tap_x 2]) / 2}] \
  [expr {([lindex $tap_x 2] + [lindex $tap_x 3]) / 2}]]
set tap_loads {0 0 1 0 2 0 3 0}
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  set column 0
  foreach bound $bounds {
    if {$x > $bound} {
      incr column
    }
  }
  $iterm connect [lindex $tap_nets $column]
  dict incr tap_loads $column
}
puts "clock taps at x [lmap x $tap_x { format %.1f [expr {double($x) / $dbu}] }] um, y [format %.2f [expr {double($spine_y) / $dbu}]] um, sinks $tap_loads"

# TRUNK WIRES
# The trunk runs on M6 at twice the width and spacing, to halve its
# resistance and keep neighbours' coupling off it. M7 carries only the drop
# from the pin, since it runs north-south.
create_ndr -name clock_trunk -width {M5:M7 *2} -spacing {M5:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_net_routing -layers M6-M7 [get_nets [lmap net $trunk_nets { $net getName }]]
detailed_placement
foreach inst $trunk_insts {
  $inst setPlacementStatus FIRM
}
set_dont_touch [get_cells [lmap inst $trunk_insts { $inst getName }]]
set_dont_touch [get_nets [lmap net [lrange $trunk_nets 0 end-4] { $net getName }]]

# TREES BELOW THE TAPS
# The tree builder balances each slice's pin against the top's registers with
# the slice's own latency from its timing view.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -max_skew 30

# SLICE CLOCK OFFSET
# The tree is balanced at the slow corner. At the fast corner the slice's own
# tree is 39% shorter and the top's about 33%, so the slices' registers lead
# the top's by some 50 ps there, and the cluster outputs, one register and one
# port buffer from the pin, miss hold against the mean arrival. Two buffers
# in front of each slice's clock pin put the slices about 30 ps behind at the
# slow corner, where those outputs have over 80 ps of setup slack.
foreach pin [get_pins u_slice*/clk] {
  set slice [get_full_name [get_cells -of_objects $pin]]
  foreach stage {1 2} {
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pin \
      -buffer_name ${slice}_clock_offset -net_name ${slice}_clock
  }
}

# CONSTRAINTS BEHIND THE TREE
# Port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc constraints/skate_pb.func.sdc
set_propagated_clock [all_clocks]

# REPAIR
# Hold keeps 8 ps in hand at the fast corner, for the margin that flat timing
# takes from the slices' inputs.
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 8

# The shift paths from each flop to the next one's scan input get their hold
# repair with scan_en held high. Left free instead, scan_en itself would be
# timed as data into every flop, against a tree of about 600 ps. The gates of
# chains 16 to 18 and their wires to the west edge are constant in functional
# mode, so they get their buffers here too.
set_case_analysis 1 [get_ports scan_en]
repair_design
repair_timing -hold -hold_margin 8
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement
global_connect

# REPORTS
estimate_parasitics -placement
source flow/skate_pb/clock_report.tcl
report_clock_latency -include_internal_latency > $build/reports/clock_latency.txt
report_clock_skew -include_internal_latency > $build/reports/clock_skew.txt
report_clock_skew -hold -include_internal_latency >> $build/reports/clock_skew.txt
report_checks -path_delay max -group_path_count 30 -fields {slew cap fanout} > $build/reports/clock_setup.txt
report_checks -path_delay min -group_path_count 30 > $build/reports/clock_hold.txt
report_design_area > $build/reports/clock_area.txt

set summary [open $build/reports/clock_summary.txt w]
foreach corner $corners {
  puts $summary "$corner wns [format %.1f [worst_slack -max -corner $corner]]"
  puts $summary "$corner tns [format %.1f [total_negative_slack -max -corner $corner]]"
  puts $summary "$corner hold [format %.1f [worst_slack -min -corner $corner]]"
}
puts $summary "utilization [format %.3f [rsz::utilization]]"
puts -nonewline $summary [clock_arrivals]
close $summary

save_stage clock
