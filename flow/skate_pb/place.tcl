source flow/skate_pb/setup.tcl
open_stage scan
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ZONES
# The ingress, the distributor, the AHB slave and its crossings stay in the
# west zone beside their pins, and the descriptor queue in the east zone. The
# placer would otherwise pull them to the middle of the spine, where the write
# bus fans out, and leave the ingress pins 340 um from their registers.
# Synthesis keeps only the registers' names, so the fences hold the registers
# and the logic between them follows.
set slice_boxes [lmap inst [$block getInsts] {
  if {![string match u_slice* [$inst getName]]} continue
  $inst getBBox
}]
set core [$block getCoreArea]
set halo [expr {round(3.54 * $dbu)}]
set west_edge [expr {[tcl::mathfunc::min {*}[lmap box $slice_boxes { $box xMin }]] - $halo}]
set east_edge [expr {[tcl::mathfunc::max {*}[lmap box $slice_boxes { $box xMax }]] + $halo}]

proc fence {name x1 x2 patterns {y1 ""} {y2 ""}} {
  global block core
  if {$y1 eq ""} {
    set y1 [$core yMin]
    set y2 [$core yMax]
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    # Names keep the netlist's escapes, as in g_port\[3\].
    set plain [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $plain]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts "fence $name holds $count registers"
}

fence west_zone [$core xMin] $west_edge {u_ingress.* u_distributor.* u_ahb.* u_config_sync.* u_reset_sync.u_*}
fence east_zone $east_edge [$core xMax] {u_desc.*}

# Each slice's arbiter sits in a box of 60 x 12 um in the spine, facing the
# slice's grant pins. The grant runs from the slice's xg_ready through the
# arbiter back into the slice's xg inputs in one cycle, and left free the
# placer drew the arbiters of the end slices toward the middle. The boxes are
# kept small, because the placer keeps every other cell out of them.
set arbiter_width [expr {round(60 * $dbu)}]
set arbiter_depth [expr {round(12 * $dbu)}]
set halo_y [expr {round(2 * $dbu)}]
foreach inst [$block getInsts] {
  if {[scan [$inst getName] u_slice%d%s index rest] != 1} continue
  set grant_pin [[$inst findITerm xg_valid] getBBox]
  set x [expr {([$grant_pin xMin] + [$grant_pin xMax]) / 2}]
  if {$index < 4} {
    set y2 [expr {[[$inst getBBox] yMin] - $halo_y}]
    set y1 [expr {$y2 - $arbiter_depth}]
  } else {
    set y1 [expr {[[$inst getBBox] yMax] + $halo_y}]
    set y2 [expr {$y1 + $arbiter_depth}]
  }
  fence arbiter_$index [expr {$x - $arbiter_width / 2}] [expr {$x + $arbiter_width / 2}] \
    [list [format {u_xbar.g_arbiter\[%d\].*} $index]] $y1 $y2
}

# GLOBAL PLACEMENT
# The top's cells cover a few percent of the free core, so the target density
# only bounds the crowding around the ends of the spine.
global_placement -timing_driven -routability_driven -density 0.5

# Repair puts a new buffer into the group of the cell that it drives from, so
# a buffer halfway down a wire out of a zone would be pulled back into it at
# legalization. The zones have done their work once the cells are placed.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# SCAN CHAINS
# Chains 16 and 17 take the top's clk registers and chain 18 its hclk
# registers, each in bands of 5.4 um, west to east and back, so that every
# chain stays in one clock domain. Chains 0 to 15 are the slices' own, which
# the RTL feeds from scan_in, so only their outputs are joined here.
set scan_enable [[$block findBTerm scan_en] getNet]
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]

proc drive_scan_out {chain net} {
  global block
  set output [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set input [$driver findITerm A]
  $input disconnect
  $input connect $net
}

proc stitch_chain {chain flops} {
  global block dbu scan_enable and_master
  set band [expr {round(5.4 * $dbu)}]
  set ordered {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach member [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] {
    set si [[lindex $member 2] findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[[lindex $member 2] findITerm QN] getNet]
  }

  # The output is low while scan_en is low, as the slices' are.
  set gate [odb::dbInst_create $block $and_master scan_out_gate_$chain]
  set gated [odb::dbNet_create $block scan_out_gated_$chain]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $gated
  $gate setLocation {*}[[lindex $flops end] getLocation]
  $gate setPlacementStatus PLACED
  drive_scan_out $chain $gated
  puts "scan chain $chain: [llength $flops] registers"
}

set ahb_flops {}
foreach cell [all_registers -clock hclk -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set ahb_flops $inst 1
  }
}
set core_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $ahb_flops $inst]} {
    lappend core_flops [list [lindex [$inst getLocation] 0] $inst]
  }
}
set core_flops [lmap flop [lsort -integer -index 0 $core_flops] { lindex $flop 1 }]
set half [expr {[llength $core_flops] / 2}]
stitch_chain 16 [lrange $core_flops 0 [expr {$half - 1}]]
stitch_chain 17 [lrange $core_flops $half end]
stitch_chain 18 [dict keys $ahb_flops]

foreach inst [$block getInsts] {
  if {[scan [$inst getName] u_slice%d%s index rest] != 1} continue
  foreach bit {0 1} {
    drive_scan_out [expr {2 * $index + $bit}] [[$inst findITerm "scan_out\[$bit\]"] getNet]
  }
}

# Tie cells left without a load once the scan outputs were rewired.
foreach inst [$block getInsts] {
  if {![regexp {^TIE(LO|HI)} [[$inst getMaster] getName] -> level]} continue
  set net [[$inst findITerm [string index $level 0]] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
  }
}

# SPARE CELLS
# Two lines of groups along the spine, one in each half so that the trunk's
# centre line stays clear; lines down the west zone (ingress, distributor and
# AHB slave) and the east zone (descriptor queue) above and below the spine;
# and a line in each port strip (the floorplan notes, Spare cells). Each
# region stops where the rows do: 2 um from the slices along the spine and
# the strips, and 3.54 um from their east and west edges.
source flow/spares/spares.tcl
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
  expr {double($value) / $dbu}
}] core_left core_bottom core_right core_top
set south_top 0
set north_bottom Inf
set north_top 0
set south_bottom Inf
foreach box $slice_boxes {
  if {[$box yMin] > [$core yMin] + ([$core yMax] - [$core yMin]) / 2} {
    set north_bottom [expr {min($north_bottom, [$box yMin] / double($dbu))}]
    set north_top [expr {max($north_top, [$box yMax] / double($dbu))}]
  } else {
    set south_top [expr {max($south_top, [$box yMax] / double($dbu))}]
    set south_bottom [expr {min($south_bottom, [$box yMin] / double($dbu))}]
  }
}
set spine_low [expr {$south_top + 2.0}]
set spine_high [expr {$north_bottom - 2.0}]
set spine_middle [expr {($spine_low + $spine_high) / 2}]
set zone_west [expr {double($west_edge) / $dbu}]
set zone_east [expr {double($east_edge) / $dbu}]
set centres [concat \
  [spare_line $core_left $spine_low $core_right $spine_middle] \
  [spare_line $core_left $spine_middle $core_right $spine_high] \
  [spare_line $core_left $core_bottom $zone_west $spine_low] \
  [spare_line $core_left $spine_high $zone_west $core_top] \
  [spare_line $zone_east $core_bottom $core_right $spine_low] \
  [spare_line $zone_east $spine_high $core_right $core_top] \
  [spare_line $zone_west $core_bottom $zone_east [expr {$south_bottom - 2.0}]] \
  [spare_line $zone_west [expr {$north_top + 2.0}] $zone_east $core_top]]
insert_spares $centres $build/reports/spares.txt

# PORT BUFFERS
# Each port gets its own buffer. Those of the cluster ports land in the port
# strips, beside the slice pins that they drive or read.
buffer_ports -inputs -outputs

# scan_en is held by case analysis, which buffer_ports passes over.
set scan_enable_pin [[$block findBTerm scan_en] getBBox]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net scan_en -buffer_name scan_en_port -net_name scan_en_port \
  -location [list [expr {double([$scan_enable_pin xMax]) / $dbu + 1}] [expr {double([$scan_enable_pin yMin]) / $dbu}]]

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement
global_connect

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 40 -fields {slew cap fanout} > $build/reports/place_setup.txt
report_checks -path_delay min -group_path_count 10 > $build/reports/place_hold.txt
report_design_area > $build/reports/place_area.txt
report_cell_usage > $build/reports/place_cells.txt

# Static drop of the top's own cells at the default activity, fed along the
# M7 straps as the supply pins are. The slices' current is not counted.
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL -voltage_file $build/reports/place_ir_$net.csv
}

set summary [open $build/reports/place_summary.txt w]
puts $summary "wns [format %.1f [worst_slack -max]]"
puts $summary "tns [format %.1f [total_negative_slack -max]]"
puts $summary "hold [format %.1f [worst_slack -min]]"
puts $summary "utilization [format %.3f [rsz::utilization]]"
close $summary

save_stage place
