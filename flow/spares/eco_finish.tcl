# END OF A METAL-ONLY ECO ROUTED WITH THE OTHER NETS HELD
# The spliced DEF (scripts/def_splice.py) is the stage's own DEF: the patched
# one with the changed nets' wiring. This session opens the patched database,
# whose objects keep the base's order (the abstract lists pins in that
# order), gives each changed net its wire from the spliced entries, checks
# that the database now writes the spliced DEF again byte for byte, and
# writes the database, netlist, parasitics and timing summary
# (flow/spares/eco_outputs.tcl).
set corners {slow fast}
source flow/spares/eco_level.tcl
read_db $eco_out/${stem}_patched.odb
set ::clock_tree_built 1
read_sdc $sdc
source flow/common/rc.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set touched_names [read_touched]

# WIRES OF THE CHANGED NETS
# Each entry's wiring as the DEF writes it: paths of a layer, separated by
# NEW, of points ( x y ), where * repeats the last coordinate, vias by name
# and patches as RECT ( dx1 dy1 dx2 dy2 ) after a point. Anything else in the
# wiring stops the stage.
proc wire_net {net text} {
  global block tech
  set wiring [lindex [regexp -inline {\+ ROUTED (.*);\s*$} $text] 1]
  if {$wiring eq ""} {
    error "[$net getName]: no ROUTED wiring in its spliced entry"
  }
  set encoder [odb::new_dbWireEncoder]
  odb::dbWireEncoder_begin $encoder [odb::dbWire_create $net]
  foreach path [split [regsub -all {\s+NEW\s+} [string trim $wiring] "\x01"] "\x01"] {
    set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $path]]
    set layer [$tech findLayer [lindex $tokens 0]]
    if {$layer eq "NULL"} {
      error "[$net getName]: unknown layer [lindex $tokens 0]"
    }
    odb::dbWireEncoder_newPath $encoder $layer ROUTED
    set x {}
    set y {}
    set index 1
    while {$index < [llength $tokens]} {
      set token [lindex $tokens $index]
      if {$token eq "("} {
        lassign [lrange $tokens $index+1 $index+3] new_x new_y close
        if {$close ne ")"} {
          error "[$net getName]: a point other than ( x y ) in: $path"
        }
        if {$new_x ne "*"} { set x $new_x }
        if {$new_y ne "*"} { set y $new_y }
        odb::dbWireEncoder_addPoint $encoder $x $y
        incr index 4
      } elseif {$token eq "RECT"} {
        lassign [lrange $tokens $index+1 $index+6] open dx1 dy1 dx2 dy2 close
        if {$open ne "(" || $close ne ")"} {
          error "[$net getName]: a patch other than RECT ( dx1 dy1 dx2 dy2 ) in: $path"
        }
        odb::dbWireEncoder_addRect $encoder $dx1 $dy1 $dx2 $dy2
        incr index 7
      } elseif {[set via [$tech findVia $token]] ne "NULL"} {
        odb::dbWireEncoder_addTechVia $encoder $via
        incr index
      } elseif {[set via [$block findVia $token]] ne "NULL"} {
        odb::dbWireEncoder_addVia $encoder $via
        incr index
      } else {
        error "[$net getName]: cannot read '$token' in: $path"
      }
    }
  }
  odb::dbWireEncoder_end $encoder
  odb::delete_dbWireEncoder $encoder
}

set entries_file [open $eco_out/${stem}_entries.def]
set entries [read $entries_file]
close $entries_file
set wired 0
foreach entry [regexp -all -inline -line {^\s*- .*?;\s*$} [regsub -all {\n(?!\s*- )} $entries " "]] {
  regexp {^\s*-\s+(\S+)} $entry -> raw_name
  set name [string map {\\ {}} $raw_name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [lsearch -exact $touched_names $name] < 0} {
    error "spliced entry $name is not a changed net of the patched database"
  }
  if {[$net getWire] ne "NULL"} {
    error "changed net $name already has a wire in the patched database"
  }
  wire_net $net $entry
  incr wired
}
foreach name $touched_names {
  set net [$block findNet $name]
  if {$net eq "NULL" || ([$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1)} {
    error "changed net $name has no wire"
  }
}
puts "eco: $wired wires from the spliced entries"
puts "eco: [llength $touched_names] nets rerouted: $touched_names"

# The database must write the spliced DEF again, so that the DEF and the
# database of the level are one layout.
write_def $eco_out/${stem}_check.def
if {[exec sha256sum $eco_out/${stem}_check.def | cut -d " " -f 1] ne [exec sha256sum $eco_out/${stem}.def | cut -d " " -f 1]} {
  error "the database with the spliced wires writes a DEF other than $eco_out/${stem}.def"
}
file delete $eco_out/${stem}_check.def

set write_def 0
source flow/spares/eco_outputs.tcl
