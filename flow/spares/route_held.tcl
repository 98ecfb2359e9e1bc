# ROUTING WITH THE OTHER NETS HELD
# Routes the nets that a metal-only change touched (ECO_OUT/STEM_touched.txt)
# while every other wire stays where it is. The routers move any regular wire
# that is in their way, so this scratch session, read from the patched DEF,
# makes each other routed net special: its wire becomes special wires of the
# same shapes, which the routers take as fixed. Only the touched nets get
# wires. The session's DEF is scratch: scripts/def_splice.py takes the touched
# nets' wiring from it into the patched DEF, in which the held nets keep
# their own text.
source flow/spares/eco_level.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs [list $clock_lef] $block_lefs] {
  read_lef $lef
}
read_def $eco_out/${stem}_patched.def

set block [ord::get_db_block]
set touched [read_touched]
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "touched net $name is not in the patched DEF"
  }
  if {[$net getWire] ne "NULL"} {
    error "touched net $name still has a wire in the patched DEF"
  }
  dict set route $name 1
}

# HELD NETS
# Each shape of a net's wire, patches and vias included, becomes a special
# box of the same layer and size, or the same via at the same place.
set shape_itr [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[dict exists $route [$net getName]] || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbWireShapeItr_begin $shape_itr $wire
  while {[odb::dbWireShapeItr_next $shape_itr $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: $held nets held as $held_shapes special shapes, [llength $touched] nets to route"

# ROUTING
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion -congestion_report_file $eco_out/${stem}_held_congestion.rpt
detailed_route -output_drc $eco_out/${stem}_drc.rpt -droute_end_iter 40 -verbose 1

set unrouted {}
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
if {$unrouted ne ""} {
  error "touched nets left without a wire: $unrouted"
}
write_def $eco_out/${stem}_held.def
