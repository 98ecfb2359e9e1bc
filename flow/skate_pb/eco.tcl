set corners {slow fast}
set ::clock_tree_built 1
source flow/skate_pb/setup.tcl
open_stage route
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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

global_route -start_incremental

# PORT BUFFERS
# Every switching port needs a buffer of its own. The repair after the tree
# took out those of seven AHB inputs, which then met logic straight from the
# pin. Each such port gets a buffer at its pin for the loads that are not
# buffers.
set buffer_like {}
foreach cell [get_cells *] {
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    dict set buffer_like [get_full_name $cell] 1
  }
}
set buffered {}
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$term getIoType] ne "INPUT"} {
    continue
  }
  set gates {}
  foreach load [$net getITerms] {
    if {![dict exists $buffer_like [[$load getInst] getName]]} {
      lappend gates [get_pins [$load getName]]
    }
  }
  if {$gates eq ""} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set box [$term getBBox]
  insert_buffer -load_pins $gates -buffer_cell BUFx2_ASAP7_75t_L \
    -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
    -buffer_name input_buffer -net_name input_net
  lappend buffered [$term getName]
}
puts "buffered [llength $buffered] inputs: $buffered"

# SLOW EDGES
# Sign-off's extraction read 25% more slew than this one on three long
# scan_en branches (348 ps against 279 ps at rebuffer101/A), over the 320 ps
# limit. A buffer under x12 that drives an edge over 240 ps takes the BUFx12f
# of its flavor, and its wires are routed again. An edge over 300 ps, or one
# from a BUFx12f or larger, gets a BUFx12f halfway to its loads instead: a
# repair chain's 250 um hop along the spine read 367 ps here and still 390 ps
# in sign-off once its driver was a BUFx12f.
# scan_en is left free here, since its own branches have slow edges that its
# case analysis would hide (a BUFx2 on 19 scan enables read 167 ps held and
# 387 ps free).
unset_case_analysis [get_ports scan_en]
set mended {}
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == input"] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew <= 240} {
    continue
  }
  set net [get_nets -of_objects $pin]
  if {[dict exists $mended [get_full_name $net]]} {
    continue
  }
  dict set mended [get_full_name $net] 1
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  set master [get_property $driver ref_name]
  if {![regexp {^BUFx([0-9]+)f?_ASAP7_75t_([LR])$} $master -> drive flavor]} {
    continue
  }
  set inst [$block findInst [get_full_name $driver]]
  if {$drive >= 12 || $slew > 300} {
    set wire [[$block findNet [get_full_name $net]] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    lassign [$inst getLocation] driver_x driver_y
    set x [expr {($driver_x + $sum_x / [llength $loads]) / 2.0 / $dbu}]
    set y [expr {($driver_y + $sum_y / [llength $loads]) / 2.0 / $dbu}]
    insert_buffer -load_pins $loads -buffer_cell BUFx12f_ASAP7_75t_$flavor -location [list $x $y] \
      -buffer_name slow_edge -net_name slow_edge
    puts "[get_full_name $net]: BUFx12f halfway for [format %.0f $slew] ps at [get_full_name $pin]"
    continue
  }
  foreach iterm [$inst getITerms] {
    set wired [$iterm getNet]
    if {$wired ne "NULL" && [$wired getSigType] eq "SIGNAL" && [$wired getWire] ne "NULL"} {
      odb::dbWire_destroy [$wired getWire]
    }
  }
  replace_cell $driver BUFx12f_ASAP7_75t_$flavor
  puts "[get_full_name $driver]: $master to BUFx12f for [format %.0f $slew] ps at [get_full_name $pin]"
}
set_case_analysis 0 [get_ports scan_en]

# REPAIR
# The last misses on extracted wires are ingress inputs and a few cluster
# outputs in setup, and cluster and ingress inputs in hold at the fast corner.
# Hold keeps 4 ps in hand, since sign-off's extraction read up to 3 ps less.
# Limited to the cells of failing paths, the setup repair reached -0.5 ps,
# but timed in full it ended at -21.6 ps and was taken back, so every cell
# may be sized.
repair_timing -setup -skip_buffer_removal

# SETUP AT THE INPUTS
# An input's setup counts from its reference register's late arrival. With
# both corners in one session the constraints take the register whose larger
# gap from the mean is least. On the first revision with spare cells that
# register arrived at 499.9 ps at the slow corner, and the one that sign-off
# takes at that corner alone at 509.4 ps in this timer, so the ingress inputs
# met setup here and missed it by 5.9 to 9.4 ps in sign-off. The inputs timed
# from clk are therefore repaired for setup against whichever of each side's
# register nearest the top's mean and the flat check's pick arrives latest at
# the slow corner, with the budgets of the constraints' own lines.
source flow/skate_pb/port_reference.tcl
set late_candidates [dict values [side_references clk slow]]
lappend late_candidates [lindex [flat_reference clk slow $slice_build/clock_means.txt] 0]

# Sign-off's extraction differs from this one by a few ps, so its register
# nearest the mean can be another of the many that lie as near. Every top
# register whose mid arrival lies within 2 ps of the slow mean is a
# candidate too.
set mids [top_register_mids clk slow]
set mean [expr {[tcl::mathop::+ {*}[lmap item $mids {lindex $item 0}]] / [llength $mids]}]
foreach item $mids {
  if {abs([lindex $item 0] - $mean) <= 2.0} {
    lappend late_candidates [lindex $item 1]
  }
}
set latest {}
foreach pin $late_candidates {
  set late [lindex [rise_arrival $pin clk slow] 1]
  if {$latest eq "" || $late > [lindex $latest 0]} {
    set latest [list $late $pin]
  }
}
set input_budgets {}
set file [open constraints/skate_pb.func.sdc]
foreach line [split [read $file] \n] {
  if {[regexp {^set_input_delay \{\*\}\$core_edge -max (\S+) (.+)$} $line -> delay ports]} {
    lappend input_budgets $delay [uplevel #0 [list subst $ports]]
  }
}
close $file
if {![llength $input_budgets]} {
  error "no input budget of clk found in the constraints"
}
set budget_ports [concat {*}[dict values $input_budgets]]
puts "input setup: [llength $budget_ports] inputs against [get_full_name [lindex $latest 1]] (late [format %.1f [lindex $latest 0]] ps)"

# The input budgets stay at that register through the hold passes below, so
# that those passes, which keep setup as they find it, do not spend the
# slack that this repair wins, and the inputs are repaired for setup once
# more after them.
foreach {delay ports} $input_budgets {
  set_input_delay $delay -clock clk -max -reference_pin [lindex $latest 1] $ports
}
proc repair_input_setup {stage} {
  global budget_ports
  with_output_to_variable text {report_checks -path_delay max -from $budget_ports -format end -scene slow}
  puts "input setup $stage, before: $text"
  repair_timing -setup -skip_buffer_removal
  with_output_to_variable text {report_checks -path_delay max -from $budget_ports -format end -scene slow}
  puts "input setup $stage, after: $text"
}
repair_input_setup "after the setup repair"

repair_hold -hold_margin 4 {*}[hold_misses_only]
set_case_analysis 1 [get_ports scan_en]
repair_hold -hold_margin 4 {*}[hold_misses_only]
set_case_analysis 0 [get_ports scan_en]

# FLAT HOLD AT THE CLUSTER OUTPUTS
# Read flat, the reference register of the port budgets may lie in any slice,
# and an output then gets no more credit than the trunk ahead of its west/east
# split (port_reference.tcl). Each slice's cluster outputs are therefore
# repaired for hold against the top register nearest the mean on the other
# side of the split, in this session only, and then timed against the
# constraints' own reference again. This reading is about 6 ps below the flat
# one on the outputs of the first revision's slices 1 and 5 (run record
# "Release 1.0.1"), so the margin of 4 ps leaves them near 10 ps flat.
set references [side_references clk fast]
set cluster_out [get_ports -filter "direction == output" {c?_*}]
foreach slice [get_cells -filter "ref_name == pb_slice" *] {
  set side [trunk_side [get_pins [get_full_name $slice]/clk]]
  if {$side eq ""} {
    error "[get_full_name $slice]: its clock pin is not behind the trunk's split"
  }
  set other [dict get {west east east west} $side]
  regexp {([0-9]+)$} [get_full_name $slice] -> column
  set ports [get_ports -filter "direction == output" c${column}_*]
  puts "slice [get_full_name $slice] ($side): [llength $ports] outputs against the $other reference"
  set_output_delay 0 -clock clk -min -reference_pin [dict get $references $other] $ports
}
with_output_to_variable text {report_checks -path_delay min -to $cluster_out -format end -scene fast}
puts "cluster outputs before: $text"
repair_hold -hold_margin 4 {*}[hold_misses_only]
with_output_to_variable text {report_checks -path_delay min -to $cluster_out -format end -scene fast}
puts "cluster outputs after: $text"
set_output_delay {*}$core_edge -min 0 $cluster_out

# FLAT HOLD AT THE INPUTS
# An input's hold counts from its reference register's early arrival, with
# no shared clock path to credit, so it moves with the register taken. With
# both corners in one session, the constraints take the register whose
# larger gap from the mean, over both corners, is least. Sign-off and the
# flat check time one corner at a time and take the register nearest that
# corner's mean: sign-off over the top's registers, the flat check over all
# the block's registers, the slices' too, whose mean lay 5.4 ps before the
# top's at the fast corner on the second revision (run record "Top hold
# buffers"). The inputs timed from clk are therefore repaired against
# whichever of these registers arrives earliest at the fast corner: each
# side's register nearest the top's mean, and the top register nearest the
# mean over all registers, and then timed against the constraints' own
# reference again.
set candidates [dict values $references]
lappend candidates [lindex [flat_reference clk fast $slice_build/clock_means.txt] 0]
set earliest {}
foreach pin $candidates {
  set early [lindex [rise_arrival $pin clk fast] 0]
  if {$earliest eq "" || $early < [lindex $earliest 0]} {
    set earliest [list $early $pin]
  }
}
set clk_inputs [concat $ingress_in [get_ports desc_ready] $cluster_in [get_ports $core_scan_in]]
puts "inputs of clk: [llength $clk_inputs] against [get_full_name [lindex $earliest 1]] (early [format %.1f [lindex $earliest 0]] ps)"
set_input_delay 0 -clock clk -min -reference_pin [lindex $earliest 1] $clk_inputs
with_output_to_variable text {report_checks -path_delay min -from $clk_inputs -format end -scene fast}
puts "inputs before: $text"
repair_hold -hold_margin 4 {*}[hold_misses_only]
with_output_to_variable text {report_checks -path_delay min -from $clk_inputs -format end -scene fast}
puts "inputs after: $text"

# HOLD BUFFER FLAVORS AT THE INPUTS
# A few ingress inputs need hold buffers at the fast corner on the very path
# that is longest at the slow corner, where the clock of the ingress
# registers arrives about 100 ps before the reference register's and at the
# fast corner about 80 ps after it. The kit's low-Vt delay cells slow down
# less at the slow corner for the same fast-corner delay. Each hold buffer
# on an input path with less than 3 ps of setup slack therefore takes, among
# the hold cells and small buffers of all flavors, the one that keeps every
# hold path through it 4 ps clear, or as clear as it was where the hold
# repair left less, and gives 3 ps of setup with the most hold slack, or
# else the most setup. Both are timed with the references above.
proc slack_through {pin delay} {
  set path [lindex [find_timing_paths -through $pin -path_delay $delay] 0]
  expr {$path eq "" ? 1e9 : [get_property $path slack]}
}
set flavors {}
foreach flavor {R L SL} {
  foreach master {HB1xp67 HB2xp67 HB3xp67 HB4xp67 BUFx2 BUFx3 BUFx4} {
    lappend flavors ${master}_ASAP7_75t_$flavor
  }
}
set visited {}
foreach path [find_timing_paths -from $budget_ports -path_delay max -slack_max 3 -group_path_count 50 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell eq "" || ![string match hold* [get_full_name $cell]] || [dict exists $visited [get_full_name $cell]]} {
      continue
    }
    dict set visited [get_full_name $cell] 1
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set original [get_property $cell ref_name]
    set setup [slack_through $output max]
    if {$setup >= 3} {
      continue
    }
    set best [list 0 $setup [slack_through $output min] $original]
    set hold_floor [expr {min(4.0, [lindex $best 2])}]
    foreach master $flavors {
      replace_cell $cell $master
      set hold [slack_through $output min]
      if {$hold < $hold_floor} {
        continue
      }
      set setup [slack_through $output max]
      set choice [list [expr {$setup >= 3}] $setup $hold $master]
      lassign $best best_met best_setup best_hold
      if {[lindex $choice 0] > $best_met
          || ($best_met && [lindex $choice 0] && $hold > $best_hold)
          || (!$best_met && ![lindex $choice 0] && $setup > $best_setup)} {
        set best $choice
      }
    }
    replace_cell $cell [lindex $best 3]
    if {[lindex $best 3] ne $original} {
      puts [format "%s: %s to %s, setup %.1f hold %.1f ps through it" [get_full_name $cell] $original \
        [lindex $best 3] [lindex $best 1] [lindex $best 2]]
    }
  }
}

repair_input_setup "after the hold repair"

# HOLD AFTER THE LAST SETUP REPAIR
# That setup repair sizes the cells of input paths, their registers too, and
# can give back hold that the passes above won. On the second revision it
# took u_ingress.head_in_range from SDFHx1 to SDFHx2 and left the in_bytes[6]
# path 1.5 ps short of hold against the earliest reference in the final
# layout (run record "Release 1.4, three RTL mends and new layouts"). The
# inputs are therefore repaired for hold once more against the same
# reference and margin, with the setup budgets still at the latest register,
# since the hold repair keeps setup as it finds it.
with_output_to_variable text {report_checks -path_delay min -from $clk_inputs -format end -scene fast}
puts "inputs after the last setup repair: $text"
repair_hold -hold_margin 4 {*}[hold_misses_only]

# HOLD ON SIDE BRANCHES
# The hold repair buffers the net at a path's end, and on a few ingress
# registers that net carries the setup path too, so it stops there
# (RSZ-0064). Each input hold path still under 4 ps takes a delay cell in
# front of the gate pin nearest its end that has at least 30 ps of setup
# slack through it, so that the setup path keeps its cells. Of the delay
# cells and small buffers of all flavors, the one that brings the path's
# end to 4 ps with the most setup through the pin is kept, or else the one
# with the most hold.
foreach round {1 2 3} {
  set mended 0
  foreach path [find_timing_paths -from $clk_inputs -path_delay min -slack_max 4 -group_path_count 50 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    set target ""
    foreach point [lrange [lreverse [get_property $path points]] 1 end] {
      set pin [get_property $point pin]
      if {[string first / [get_full_name $pin]] < 0 || [get_property $pin direction] ne "input"} {
        continue
      }
      if {[slack_through $pin max] >= 30} {
        set target $pin
        break
      }
    }
    if {$target eq ""} {
      puts "[get_full_name $end]: no pin on its hold path with 30 ps of setup"
      continue
    }
    set start_slack [get_property $path slack]
    set net [$block findNet [get_full_name [get_nets -of_objects $target]]]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    insert_buffer -load_pins [list $target] -buffer_cell HB1xp67_ASAP7_75t_R \
      -buffer_name side_hold -net_name side_hold
    set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $target] -filter "direction == output"]]
    set best {}
    foreach master $flavors {
      replace_cell $cell $master
      set hold [get_property [lindex [find_timing_paths -to $end -path_delay min] 0] slack]
      set setup [slack_through $target max]
      set choice [list [expr {$hold >= 4}] $setup $hold $master]
      if {$setup < 3} {
        continue
      }
      lassign $best best_met best_setup best_hold
      if {$best eq "" || [lindex $choice 0] > $best_met
          || ($best_met && [lindex $choice 0] && $setup > $best_setup)
          || (!$best_met && ![lindex $choice 0] && $hold > $best_hold)} {
        set best $choice
      }
    }
    if {$best eq ""} {
      error "[get_full_name $end]: every delay cell in front of [get_full_name $target] leaves under 3 ps of setup"
    }
    replace_cell $cell [lindex $best 3]
    puts [format "%s: %s in front of %s, hold %.1f to %.1f ps, setup %.1f ps through it" [get_full_name $end] \
      [lindex $best 3] [get_full_name $target] $start_slack [lindex $best 2] [lindex $best 1]]
    incr mended
  }
  if {!$mended} {
    break
  }
}
with_output_to_variable text {report_checks -path_delay min -from $clk_inputs -format end -scene fast}
puts "inputs at the end: $text"
set_input_delay {*}$core_edge -min 0 $clk_inputs
foreach {delay ports} $input_budgets {
  set_input_delay {*}$core_edge -max $delay $ports
}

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
