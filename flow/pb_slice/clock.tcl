set corners {slow fast}
source flow/pb_slice/setup.tcl
load_stage place
source tools/hooks/timing_aim.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# CELLS
# SLVT buffers, and clock gates of four times the drive, take a level off
# the tree that LVT and RVT cells built. SLVT gates took 5 ps more off, but
# moved the read-out lane registers off the mean arrival by corner, and their
# output ports then missed setup and hold by 8 to 16 ps.
set tree_cells {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set gate_cell ICGx4_ASAP7_75t_L
set gate_size 136                             ;# registers behind one clock gate

# Splits points into groups of nearby points. Each group's centre starts at
# an even share of the points in x order, which makes the result the same
# on every run.
proc cluster {points count} {
  set points [lsort -real -index 1 [lsort -real -index 0 $points]]
  set total [llength $points]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [lrange [lindex $points [expr {($index * $total + $total / 2) / $count}]] 0 1]
  }
  for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat $count {}]
    foreach point $points {
      lassign $point x y
      set best 0
      set nearest Inf
      set index 0
      foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$distance < $nearest} {
          set nearest $distance
          set best $index
        }
        incr index
      }
      lset members $best [concat [lindex $members $best] [list $point]]
    }
    set moved {}
    foreach group $members centre $centres {
      if {[llength $group] == 0} {
        lappend moved $centre
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach point $group {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
      }
      lappend moved [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
    if {$moved eq $centres} break
    set centres $moved
  }
  set groups {}
  foreach group $members centre $centres {
    if {[llength $group] > 0} {
      lappend groups [list $centre [lmap point $group { lindex $point 2 }]]
    }
  }
  return $groups
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y $iterm]
}

# MEMORIES OFF THE TREE
# The memories ask 50 ps of hold on every input. They are hung on the tree
# once it is built, one level above the registers that write them.
set memories {}
set gates {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    lappend memories $iterm
    $iterm disconnect
  } elseif {[string match ICG* [$master getName]]} {
    lappend gates [$iterm getInst]
  }
}

# CLOCK GATES
# A gate with more registers than gate_size is copied, each copy taking a
# group of nearby registers, so that no gated branch needs more levels than
# the free-running ones. The copies share the enable and test enable.
set gate_count 0
foreach gate $gates {
  $gate swapMaster [$db findMaster $gate_cell]
  set output [[$gate findITerm GCLK] getNet]
  set gated {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend gated $iterm
    }
  }
  set count [expr {int(ceil(double([llength $gated]) / $gate_size))}]
  set copy 0
  foreach group [cluster [lmap iterm $gated { pin_point $iterm }] $count] {
    incr gate_count
    if {[incr copy] == 1} continue
    lassign $group centre members
    set driver [odb::dbInst_create $block [$db findMaster $gate_cell] [$gate getName]_copy$copy]
    set net [odb::dbNet_create $block [$output getName]_copy$copy]
    $net setSigType CLOCK
    foreach pin {ENA SE CLK} {
      [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$driver findITerm GCLK] connect $net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
    }
    $driver setLocation {*}$centre
    $driver setPlacementStatus PLACED
  }
}
global_connect
detailed_placement

# TREE
set_dont_use $dont_use_cells
unset_dont_use $tree_cells
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -buf_list $tree_cells -max_skew 30
set_dont_use $tree_cells

# MEMORIES ON THE TREE
# Each memory takes a buffer of its own beside its clock pin, fed from the
# root buffer's net, so that its clock leads the registers that write it by
# about 40 ps at the fast corner and its 50 ps of hold costs no buffers.
# Hung on the leaf buffers' input nets, the memories were clocked 15 ps
# behind those registers and each input took three hold buffers, and hung
# straight on a higher net, their clock pins slowed that whole branch.
set root_net [[[$block findInst clkbuf_0_clk] findITerm Y] getNet]
set memory_buffer [$db findMaster BUFx16f_ASAP7_75t_SL]
foreach iterm $memories {
  lassign [pin_point $iterm] x y
  set memory [[$iterm getInst] getName]
  set buffer [odb::dbInst_create $block $memory_buffer ${memory}_clock_buffer]
  set net [odb::dbNet_create $block ${memory}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement
puts "clock tree: [llength $gates] gates in $gate_count, [llength $memories] memories on buffers of their own"

# CONSTRAINTS BEHIND THE TREE
# Port budgets now count from the registers' mean arrival. The chains' shift
# paths need hold repair too, so scan_en is left free from here on.
set ::clock_tree_built 1
read_sdc $sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency > $out/reports/clock_latency_tree.txt

# REPAIR
# Hold keeps 8 ps in hand, as the slice reads 4 to 6 ps worse in flat timing.
set hold_before [llength [get_cells -quiet hold*]]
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
