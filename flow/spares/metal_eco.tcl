# METAL-ONLY ECO
# Wires spare cells into a copy of a routed level and routes the nets that
# changed. No cell is added, removed, resized or moved, and the fill stays, so
# the base layers are those of the start database. The change is a script of
# its own (ECO_CHANGE) that calls the procs below. ECO_STEM names the outputs
# (eco for a trial, final for a level of its own).
#
# ECO_ROUTE says how the changed nets are routed:
#   incremental  here, by incremental global and detailed routing, which may
#                also move the wires of neighbouring nets (the default);
#   held         not here: the stage writes the patched database and DEF, the
#                changed nets without wires, and their list, and then
#                flow/spares/route_held.tcl routes them with every other wire
#                held, scripts/def_splice.py puts their wires into the
#                patched DEF and flow/spares/eco_finish.tcl writes the rest.
set corners {slow fast}
source flow/spares/eco_level.tcl
set ::clock_tree_built 1
read_db [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "$eco_out/start.odb"}]
read_sdc $sdc
source flow/common/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set touched {}
set route_mode [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "incremental"}]
if {$route_mode ni {incremental held}} {
  error "ECO_ROUTE is $route_mode, not incremental or held"
}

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

# A spare is used once any pin leaves its group's ties.
proc spare_used {inst} {
  set group [lindex [split [$inst getName] _] 1]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 1
      }
    } elseif {$net eq "NULL" || [$net getName] ni [list spare_${group}_lo spare_${group}_hi]} {
      return 1
    }
  }
  return 0
}

# Spares are reserved once picked, until they are wired.
set reserved {}

# Several spares from one group: the nearest group to (x, y), in database
# units, that holds a free spare for every entry of needs (each a list of
# kinds, taken in order). Returns the spares in the order of needs.
proc pick_spares {needs x y} {
  global block reserved
  set groups {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(g\d+)_(\w+)$} [$inst getName] -> group kind]} continue
    lassign [$inst getLocation] cell_x cell_y
    dict lappend groups $group [list $kind $inst $cell_x $cell_y]
  }
  set best {}
  set nearest Inf
  dict for {group cells} $groups {
    set xs [lmap cell $cells { lindex $cell 2 }]
    set ys [lmap cell $cells { lindex $cell 3 }]
    set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    set distance [expr {hypot($centre_x - $x, $centre_y - $y)}]
    if {$distance >= $nearest} continue
    set taken {}
    foreach kinds $needs {
      set found {}
      foreach kind $kinds {
        foreach cell $cells {
          lassign $cell cell_kind inst
          if {$cell_kind eq $kind && $inst ni $reserved && $inst ni $taken && ![spare_used $inst]} {
            set found $inst
            break
          }
        }
        if {$found ne ""} break
      }
      if {$found eq ""} break
      lappend taken $found
    }
    if {[llength $taken] == [llength $needs]} {
      set best $taken
      set nearest $distance
    }
  }
  if {$best eq ""} {
    error "pick_spares: no group holds $needs"
  }
  lappend reserved {*}$best
  return $best
}

# The nearest group to (x, y), in database units, that holds a free spare of
# one of the kinds, and the first free kind of the list in that group.
proc pick_spare {kinds x y} {
  return [lindex [pick_spares [list $kinds] $x $y] 0]
}

# Wires a picked spare: each named input to a net (a dbNet, or lo or hi for
# its group's tie nets) and its output to a new net of the given name. Inputs
# not named keep their ties. Returns the new net.
set wired {}
proc wire_spare {inst inputs output_name} {
  global block wired
  set group [lindex [split [$inst getName] _] 1]
  $inst setDoNotTouch 0
  dict for {pin net} $inputs {
    if {$net in {lo hi}} {
      set net [$block findNet spare_${group}_$net]
    }
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    note_touched $tie
    $tie setDoNotTouch 0
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $net setDoNotTouch $held
    $tie setDoNotTouch 1
    note_touched $net
  }
  set output [odb::dbNet_create $block $output_name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  $inst setDoNotTouch 1
  note_touched $output
  lappend wired $inst
  return $output
}

# Moves load pins (dbITerms) to another net. A spare and its tie net keep
# their dont_touch.
proc move_loads {iterms net} {
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
      note_touched $old
      set old_held [$old isDoNotTouch]
      $old setDoNotTouch 0
    }
    $iterm disconnect
    $iterm connect $net
    if {$old ne "NULL"} {
      $old setDoNotTouch $old_held
    }
    $inst setDoNotTouch $held
  }
  note_touched $net
}

# Centre of some pins or instances, in database units.
proc centre {objects} {
  set sum_x 0
  set sum_y 0
  foreach object $objects {
    if {[string match *dbITerm* $object]} {
      lassign [$object getAvgXY] found x y
    } else {
      set box [$object getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $objects]}] [expr {$sum_y / [llength $objects]}]]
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
    lappend ::wired $spare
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
set places_before [lmap inst [$block getInsts] { list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] }]
if {$route_mode eq "incremental"} {
  global_route -start_incremental
}
source $::env(ECO_CHANGE)
if {[info exists ::env(ECO_MAP_ONLY)]} {
  puts "eco: mapping only, nothing written"
  exit
}

# USED SPARES
# Each spare that the change wired, with every signal pin's net.
proc write_used_spares {} {
  global eco_out wired
  set used_file [open $eco_out/spares_used.tsv w]
  puts $used_file "# instance\tmaster\tconnections"
  foreach inst [lsort -unique $wired] {
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      lappend connections "[[$iterm getMTerm] getName]:[expr {$net eq "NULL" ? "-" : [$net getName]}]"
    }
    puts $used_file "[$inst getName]\t[[$inst getMaster] getName]\t[join $connections { }]"
  }
  close $used_file
}

proc check_places {} {
  global block cells_before places_before
  set places_after [lmap inst [$block getInsts] { list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] }]
  if {[llength [$block getInsts]] != $cells_before || $places_after ne $places_before} {
    error "the ECO added, removed, resized or moved a cell"
  }
}

# ROUTING
# Only the changed nets lose their wires. Routed here, incrementally, the
# router may still move neighbouring wires, but never a cell; held, no other
# net's wire can move.
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {$route_mode eq "held"} {
  check_places
  write_used_spares
  set touched_file [open $eco_out/${stem}_touched.txt w]
  foreach net $touched {
    puts $touched_file [$net getName]
  }
  close $touched_file
  write_db $eco_out/${stem}_patched.odb
  write_def $eco_out/${stem}_patched.def
  puts "eco: [llength $touched] nets to route with the others held: [lmap net $touched { $net getName }]"
  exit
}
global_route -end_incremental
detailed_route -output_drc $eco_out/${stem}_drc.rpt -droute_end_iter 40 -verbose 1
global_connect

check_places
puts "eco: [llength $touched] nets rerouted: [lmap net $touched { $net getName }]"
write_used_spares

set touched_names [lmap net $touched { $net getName }]
set write_def 1
source flow/spares/eco_outputs.tcl
