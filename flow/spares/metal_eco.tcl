# METAL-ONLY ECO
# Wires spare cells into a copy of a routed level and routes the nets that
# changed. No cell is added, removed or moved, and the fill stays, so the base
# layers are those of the start database. The change is a script of its own
# (ECO_CHANGE) that calls spare_chain below.
set level $::env(ECO_LEVEL)
set eco_out $::env(ECO_OUT)
set corners {slow fast}
if {$level eq "pb_slice"} {
  source flow/pb_slice/setup.tcl
  set signal_layers M2-M6
  set clock_layers M4-M6
  set sdc constraints/pb_slice.func.sdc
} else {
  source flow/skate_pb/setup.tcl
  set signal_layers M2-M7
  set clock_layers M4-M7
  set sdc constraints/skate_pb.func.sdc
}
set ::clock_tree_built 1
read_db $eco_out/start.odb
read_sdc $sdc
source flow/common/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set touched {}

# SPARES
# A spare is free while its output is open.
proc free_spare {pattern x y} {
  global block
  set best {}
  set nearest Inf
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set output {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq "" || [$output getNet] ne "NULL"} continue
    lassign [$inst getLocation] cell_x cell_y
    set distance [expr {hypot($cell_x - $x, $cell_y - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best $inst
    }
  }
  if {$best eq ""} {
    error "no free spare matches $pattern"
  }
  return $best
}

proc note_touched {net} {
  global touched
  if {$net ne "NULL" && [lsearch -exact $touched $net] < 0} {
    lappend touched $net
  }
}

# Puts free spares of the given kinds in series ahead of some loads of one
# net (pins as INSTANCE/PIN), each spare the nearest free one of its kind to
# those loads. Returns the spares' names.
proc spare_chain {load_names kinds} {
  global block
  set loads {}
  set net {}
  set sum_x 0
  set sum_y 0
  foreach name $load_names {
    set split [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$split + 1}] end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "spare_chain: no connected pin $name"
    }
    if {$net eq ""} {
      set net [$iterm getNet]
    } elseif {[$iterm getNet] ne $net} {
      error "spare_chain: $name is not on [$net getName]"
    }
    lappend loads $iterm
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set net_name [$net getName]
  set x [expr {$sum_x / [llength $loads]}]
  set y [expr {$sum_y / [llength $loads]}]
  note_touched $net

  set previous $net
  set used {}
  set index 0
  foreach kind $kinds {
    set spare [free_spare spare_g*_$kind $x $y]
    set input {}
    set output {}
    foreach iterm [$spare getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} {
        set output $iterm
      } elseif {$input eq ""} {
        set input $iterm
      }
    }
    # The spare and its tie net are dont_touch while unused, and stay so
    # once wired.
    set tie [$input getNet]
    note_touched $tie
    $spare setDoNotTouch 0
    $tie setDoNotTouch 0
    $input disconnect
    $input connect $previous
    set next [odb::dbNet_create $block ${net_name}_eco_$index]
    $output connect $next
    $spare setDoNotTouch 1
    $tie setDoNotTouch 1
    note_touched $next
    set previous $next
    lappend used [$spare getName]
    incr index
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $previous
  }
  puts "eco: $net_name through [join $used { and }] to [llength $loads] loads"
  return $used
}

# CHANGE
set cells_before [llength [$block getInsts]]
set places_before [lmap inst [$block getInsts] { list [$inst getName] [$inst getLocation] [$inst getOrient] }]
global_route -start_incremental
source $::env(ECO_CHANGE)

# ROUTING
# Only the changed nets lose their wires. The router may still move
# neighbouring wires, but never a cell.
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $eco_out/eco_drc.rpt -droute_end_iter 40 -verbose 1
global_connect

set places_after [lmap inst [$block getInsts] { list [$inst getName] [$inst getLocation] [$inst getOrient] }]
if {[llength [$block getInsts]] != $cells_before || $places_after ne $places_before} {
  error "the ECO added, removed or moved a cell"
}
puts "eco: [llength $touched] nets rerouted: [lmap net $touched { $net getName }]"

# DATABASE, DEF AND NETLIST
write_db $eco_out/eco.odb
write_def $eco_out/eco.def
set physical {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DECAP|FILLER|TAPCELL)} $master] && [lsearch -exact $physical $master] < 0} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $eco_out/eco.v

# TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_out/eco.spef
foreach corner $corners {
  read_spef -corner $corner $eco_out/eco.spef
}
set summary [open $eco_out/eco_summary.txt w]
foreach corner $corners {
  puts $summary "$corner wns [format %.1f [worst_slack -max -corner $corner]]"
  puts $summary "$corner hold [format %.1f [worst_slack -min -corner $corner]]"
}
close $summary
foreach net $touched {
  if {[$net getSigType] eq "SIGNAL" && ![string match spare_g* [$net getName]]} {
    report_checks -through [get_nets [$net getName]] -path_delay max -corner slow >> $eco_out/eco_paths.txt
    report_checks -through [get_nets [$net getName]] -path_delay min -corner fast >> $eco_out/eco_paths.txt
  }
}
