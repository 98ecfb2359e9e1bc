set corners {slow fast}
source flow/skate_pb/setup.tcl
open_stage place
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# CLOCK GATES
# The tree builder balances the tree at the slow corner. An RVT gate is about
# a third faster at the fast corner than there, against a fifth for the SLVT
# buffers around it, so the gated branches led the free ones by up to 80 ps
# at the fast corner, and the ingress head registers, free-running beside the
# gated ingress queue, missed hold on their inputs. Every gate takes the SLVT
# cell of its size.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG*_ASAP7_75t_R $master]} {
    $inst swapMaster [$db findMaster [string map {_R _SL} $master]]
  }
}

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
# SLVT inverters about 100 um apart from the southwest pin to the middle of
# the spine, then a balanced split to the column taps, so that every tap is
# reached through the same number of stages and about the same wire. The
# stage length is derived in the floorplan notes. Every path has an even
# number of stages, so the taps keep the pin's polarity.
set trunk_master [$db findMaster INVx13_ASAP7_75t_SL]
set trunk_nets {}
set trunk_insts {}

proc trunk_stage {name x y input} {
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
set corner_x [expr {$west_x + round(18 * $dbu)}]
set root_x [expr {([lindex $tap_x 0] + [lindex $tap_x 3]) / 2}]
set left_x [expr {([lindex $tap_x 0] + [lindex $tap_x 1]) / 2}]
set right_x [expr {([lindex $tap_x 2] + [lindex $tap_x 3]) / 2}]

# The pin net is cut loose from its sinks, which go to the taps below. The
# pin, corner, root, quarter, half and tap stages make six, so the run along
# the spine gets an even number of stages of its own.
set sinks [$clock_net getITerms]
foreach iterm $sinks {
  $iterm disconnect
}
set net [trunk_stage clock_trunk_pin $west_x [$pin_box yMax] $clock_net]
set net [trunk_stage clock_trunk_corner $corner_x $spine_y $net]
set span [expr {$root_x - $corner_x}]
set steps [expr {int(round($span / (120.0 * $dbu)))}]
if {$steps % 2 == 0} {
  incr steps
}
for {set step 1} {$step < $steps} {incr step} {
  set x [expr {$corner_x + $step * $span / $steps}]
  set net [trunk_stage clock_trunk_$step $x $spine_y $net]
}

# Each half of the spine gets its own root stage, since one inverter driving
# both halves' 190 um had a 106 ps edge, and a quarter stage halfway to the
# middle of its half, since one stage over the 190 um took 89 ps. In the
# middle of each half, each tap has a stage of its own, since one driving
# both taps' 182 um took 78 ps.
set left [trunk_stage clock_trunk_root_west $root_x $spine_y $net]
set left [trunk_stage clock_trunk_quarter_west [expr {($root_x + $left_x) / 2}] $spine_y $left]
set right [trunk_stage clock_trunk_root_east $root_x $spine_y $net]
set right [trunk_stage clock_trunk_quarter_east [expr {($root_x + $right_x) / 2}] $spine_y $right]
set tap_nets {}
foreach column {0 1 2 3} x $tap_x root [list $left $left $right $right] half_x [list $left_x $left_x $right_x $right_x] {
  set half [trunk_stage clock_trunk_half_$column $half_x $spine_y $root]
  lappend tap_nets [trunk_stage clock_tap_$column $x $spine_y $half]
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
# The trunk runs on M6 at twice the spacing, to keep neighbours' coupling off
# it. M7 carries only the climb from the pin, since it runs north-south. The
# router draws clock nets at the default width whatever their rule asks, so
# the rule sets no width, and the stages are spaced for that width.
create_ndr -name clock_trunk -spacing {M5:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
route_on_layers M6-M7 [get_nets [lmap net $trunk_nets { $net getName }]]
detailed_placement
foreach inst $trunk_insts {
  $inst setPlacementStatus FIRM
}
set_dont_touch [get_cells [lmap inst $trunk_insts { $inst getName }]]
set_dont_touch [get_nets [lmap net [lrange $trunk_nets 0 end-4] { $net getName }]]

# TREES BELOW THE TAPS
# The tree builder balances each slice's pin against the top's registers with
# the slice's own latency from its timing view. Both levels' trees are SLVT
# buffers, which scale alike from the slow corner to the fast one, so the
# slices need no offset buffer in front of their clock pins for hold.
set tree_cells {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
unset_dont_use $tree_cells
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -buf_list $tree_cells {*}[skew_bound 30]
set_dont_use $tree_cells

# CONSTRAINTS BEHIND THE TREE
# Port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc constraints/skate_pb.func.sdc
set_propagated_clock [all_clocks]

# REPAIR
# Hold keeps 8 ps in hand at the fast corner, for the margin that flat timing
# takes from the slices' inputs. Most of the delay that hold needs stands on
# the ports: an input's budget counts from the early clock arrival of its
# reference register, with no credit for the clock path shared with the
# capturing register, so the tree's whole early-to-late spread (about 85 ps
# at the fast corner) stands against every input. The delay cells of
# repair_hold carry it in one to three cells a port (run record "Top hold
# buffers").
estimate_parasitics -placement
repair_timing -setup
repair_hold -hold_margin 8

# SCAN WIRES
# scan_en reaches the output gates of chains 16 to 18 straight from its port
# buffer, and the gates drive their scan_out buffers on the west edge, up to
# 800 um away. The repair leaves these nets alone, as their port is held by
# case analysis, and the routed edges reached 3 ns. Each far load gets a
# buffer every 100 um back toward its driver.
proc repeat_to {pin_name} {
  global dbu
  set load [sta::sta_to_db_pin [get_pins $pin_name]]
  set net [$load getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x0 y0
    }
  }
  lassign [$load getAvgXY] found x1 y1
  set step [expr {100 * $dbu}]
  set target [get_pins $pin_name]
  set count [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $step}]
  for {set index 1} {$index <= $count} {incr index} {
    set way [expr {$index * $step}]
    set dx [expr {min($way, abs($x1 - $x0))}]
    set dy [expr {$way - $dx}]
    set x [expr {$x1 + ($x0 > $x1 ? $dx : -$dx)}]
    set y [expr {$y1 + ($y0 > $y1 ? $dy : -$dy)}]
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $target \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name scan_repeater -net_name scan_repeater]
    set target [get_pins [get_full_name $buffer]/A]
  }
}
foreach chain {16 17 18} {
  repeat_to scan_out_gate_$chain/B
  set port_net [get_nets -of_objects [get_ports "scan_out\[$chain\]"]]
  set port_buffer [get_cells -of_objects [get_pins -of_objects $port_net -filter "direction == output"]]
  repeat_to [get_full_name $port_buffer]/A
}

# The shift paths from each flop to the next one's scan input get their hold
# repair with scan_en held high. Left free there, scan_en itself would be
# timed as data into every flop, against a tree of about 600 ps.
set_case_analysis 1 [get_ports scan_en]
repair_hold -hold_margin 8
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
