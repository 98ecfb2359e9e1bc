# HOLD BUFFER TRACE
# Reads one stage of the top's layout and writes, for the hold buffers that
# stand in it, where each chain of them starts and ends, and for each end the
# worst hold path of both modes at both corners, clock paths expanded, so
# that scripts/hold_trace.py can class the buffers and split each path's
# slack into its terms.
#
#   TRACE_BUILD   the top's build folder (build/skate_pb or build/skate_pb_revb)
#   TRACE_STAGE   the stage whose database is read (clock, grt, eco, final)
#   TRACE_OUT     output folder
#   TRACE_BEFORE  1: take the stage's hold buffers out first and time on
#                 wires estimated from placement, as the stage's repair saw
#                 them; the ends are then those of TRACE_ENDS
#   TRACE_ENDS    file of end pins, one a line, for TRACE_BEFORE=1
#
# Both modes are timed as the repair times them: the functional constraints,
# with scan_en held at 0, then at 1.
set corners {slow fast}
set ::clock_tree_built 1
set ::env(TOP_BUILD) $::env(TRACE_BUILD)
source flow/skate_pb/setup.tcl
set stage $::env(TRACE_STAGE)
set out $::env(TRACE_OUT)
set before [expr {[info exists ::env(TRACE_BEFORE)] && $::env(TRACE_BEFORE) eq "1"}]
file mkdir $out
open_stage $stage
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc is_hold {name} {
  regexp {^hold[0-9]+$} $name
}

set holds {}
foreach inst [$block getInsts] {
  if {[is_hold [$inst getName]]} {
    lappend holds $inst
  }
}
puts "trace: [llength $holds] hold buffers in $build/$stage.odb"

# CHAINS
# For each hold buffer: its master and place, the pin that drives the head of
# its chain (walking back through hold buffers), and the pins that the chain
# reaches past its last hold buffers.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

proc term_name {term} {
  if {[catch {$term getInst} inst] || $inst eq ""} {
    return [$term getName]
  }
  return "[$inst getName]/[[$term getMTerm] getName]"
}

proc term_master {term} {
  if {[catch {$term getInst} inst] || $inst eq ""} {
    return port
  }
  [$inst getMaster] getName
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no output net"
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no input net"
}

# {HEAD DRIVER}: walking back from inst through the cells whose names the
# command member accepts, the first of them and the pin that drives it.
proc chain_head {inst member} {
  set head $inst
  set driver [driver_of [input_net $head]]
  set guard 0
  while {$driver ne "" && ![catch {$driver getInst} up] && $up ne "" && [$member [$up getName]]} {
    set head $up
    set driver [driver_of [input_net $up]]
    if {[incr guard] > 1000} {
      error "[$inst getName]: its chain does not end"
    }
  }
  if {$driver eq ""} {
    error "[$inst getName]: its chain has no driver"
  }
  list $head $driver
}

set ends {}
if {!$before} {
  set dbu [$block getDbUnitsPerMicron]
  set chains [open $out/chains.tsv w]
  puts $chains "buffer\tmaster\tx_um\ty_um\tsource\tsource_master\tterminals"
  foreach inst $holds {
    # Back to the first driver that is no hold buffer.
    lassign [chain_head $inst is_hold] head driver
    # Forward to every load that is no hold buffer.
    set terminals {}
    set todo [list $inst]
    set guard 0
    while {[llength $todo]} {
      set todo [lassign $todo here]
      set net [output_net $here]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[is_hold [$load getName]]} {
          lappend todo $load
        } else {
          lappend terminals "[term_name $iterm]:[term_master $iterm]"
          dict set ends [term_name $iterm] 1
        }
      }
      foreach bterm [$net getBTerms] {
        lappend terminals "[$bterm getName]:port"
        dict set ends [$bterm getName] 1
      }
      if {[incr guard] > 100000} {
        error "[$inst getName]: hold tree does not end"
      }
    }
    lassign [$inst getLocation] x y
    puts $chains [join [list [$inst getName] [[$inst getMaster] getName] \
      [format %.2f [expr {double($x) / $dbu}]] [format %.2f [expr {double($y) / $dbu}]] \
      [term_name $driver] [term_master $driver] [join $terminals ,]] "\t"]
  }
  close $chains
  set ends [dict keys $ends]

  # REPAIR AND PORT BUFFERS
  # Each tree of them, from the first driver that is none of them to the
  # pins past them, with the place of each pin, so that the buffers can be
  # counted against the wire length and the width of the bus they serve.
  set ::repair_name {^(rebuffer|load_slew|max_length|max_cap|split|wire|input|output|input_buffer|scan_repeater|scan_en_port|slow_edge)[0-9]*$}
  proc is_repair {name} {
    regexp $::repair_name $name
  }
  set repairs {}
  foreach inst [$block getInsts] {
    if {[is_repair [$inst getName]]} {
      dict set repairs [$inst getName] $inst
    }
  }
  proc pin_xy {term} {
    global dbu
    if {![catch {$term getInst} inst] && $inst ne ""} {
      lassign [$term getAvgXY] found x y
    } else {
      set box [$term getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    format "%.1f:%.1f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
  }
  set trees [open $out/repair_trees.tsv w]
  puts $trees "source\tsource_xy\tbuffers\tterminals"
  set seen {}
  dict for {name inst} $repairs {
    if {[dict exists $seen $name]} continue
    # Back to the first driver that is no repair buffer.
    lassign [chain_head $inst is_repair] head driver
    # Forward from the head through repair buffers and hold buffers.
    set buffers {}
    set terminals {}
    set todo [list $head]
    while {[llength $todo]} {
      set todo [lassign $todo here]
      if {[dict exists $repairs [$here getName]]} {
        lappend buffers [$here getName]
        dict set seen [$here getName] 1
      }
      set net [output_net $here]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[dict exists $repairs [$load getName]] || [is_hold [$load getName]]} {
          lappend todo $load
        } else {
          lappend terminals "[term_name $iterm]@[pin_xy $iterm]"
        }
      }
      foreach bterm [$net getBTerms] {
        lappend terminals "[$bterm getName]@[pin_xy $bterm]"
      }
    }
    puts $trees [join [list [term_name $driver] [pin_xy $driver] [join $buffers ,] [join $terminals ,]] "\t"]
  }
  close $trees
} else {
  set file [open $::env(TRACE_ENDS)]
  set ends [split [string trim [read $file]] "\n"]
  close $file
  if {[llength $holds] == 0} {
    error "no hold buffers to take out of $build/$stage.odb"
  }
  remove_buffers {*}[lmap inst $holds { $inst getName }]
}

# PARASITICS
# The stage's own reading: extracted wires where the stage wrote them,
# otherwise estimates from global routes or placement.
if {!$before && [file exists $build/$stage.spef]} {
  foreach corner $corners {
    read_spef -corner $corner $build/$stage.spef
  }
  set wires "extracted ($build/$stage.spef)"
} elseif {!$before && $stage in {grt route eco final}} {
  estimate_parasitics -global_routing
  set wires "global routes"
} else {
  estimate_parasitics -placement
  set wires placement
}
puts "trace: wires from $wires"

# PATHS
# One file a mode and corner. An end that the timer cannot reach as a pin of
# the layout is written as missing, and the classing script fails on it.
proc pin_of {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $name]
  }
  return $pins
}

foreach mode {func shift} case {0 1} {
  set_case_analysis $case [get_ports scan_en]
  foreach corner $corners {
    set file [open $out/paths_${mode}_$corner.txt w]
    puts $file "# stage $stage, [expr {$before ? {hold buffers taken out} : {as built}}], wires from $wires, mode $mode, corner $corner"
    foreach end $ends {
      set pin [pin_of $end]
      puts $file "### END $end"
      if {$pin eq ""} {
        puts $file "### MISSING"
        continue
      }
      with_output_to_variable text {
        report_checks -path_delay min -scene $corner -through $pin -format full_clock_expanded
      }
      puts $file $text
    }
    close $file
  }
}
set_case_analysis 0 [get_ports scan_en]

# CLOCK ARRIVALS
# Early and late arrival of the rising clock edge at every register clock
# pin, clock gate and slice clock pin, so that a path's clock terms split into the skew of
# the two registers' mean arrivals and the early-to-late spread.
# The spare flops' clock pins are tied, so they have no arrival.
set clock_pins {}
foreach pin [get_pins -of_objects [all_registers -cells] -filter "is_clock"] {
  if {![string match spare_g* [get_full_name $pin]]} {
    lappend clock_pins $pin
  }
}
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  lappend clock_pins [get_pins "[get_full_name $gate]/CLK"]
}
foreach corner $corners {
  set file [open $out/clock_arrivals_$corner.tsv w]
  puts $file "pin\tearly\tlate"
  foreach pin $clock_pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\((clk|hclk) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
      error "no rising clock arrival at [get_full_name $pin]: $text"
    }
    puts $file "[get_full_name $pin]\t$early\t$late"
  }
  close $file
}

set file [open $out/done w]
puts $file "[llength $holds] hold buffers, [llength $ends] ends, wires from $wires"
close $file
