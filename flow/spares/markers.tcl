# SPARE GROUP MARKERS
# A square ring of size um on M8, which neither level routes on, marks each
# spare group in a picture, since pictures are drawn without the GUI's
# highlights.
proc marker_ring {name size width} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set marker [odb::dbNet_create $block $name]
  $marker setSpecial
  return [list [odb::dbSWire_create $marker ROUTED] [[ord::get_db_tech] findLayer M8] \
    [expr {round($size / 2.0 * $dbu)}] [expr {round($width * $dbu)}]]
}

proc draw_ring {ring x y} {
  lassign $ring wire layer half width
  foreach {x1 y1 x2 y2} [list \
    [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y - $half + $width}] \
    [expr {$x - $half}] [expr {$y + $half - $width}] [expr {$x + $half}] [expr {$y + $half}] \
    [expr {$x - $half}] [expr {$y - $half}] [expr {$x - $half + $width}] [expr {$y + $half}] \
    [expr {$x + $half - $width}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]] {
    odb::dbSBox_create $wire $layer $x1 $y1 $x2 $y2 STRIPE
  }
}

proc mark_spare_groups {size width} {
  set block [ord::get_db_block]
  set ring [marker_ring spare_marker $size $width]
  set groups {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(g\d+)_} [$inst getName] -> group]} {
      set box [$inst getBBox]
      dict lappend groups $group [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  dict for {group points} $groups {
    set xs [lmap {x y} $points { set x }]
    set ys [lmap {x y} $points { set y }]
    draw_ring $ring [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  }
}

# A ring around each named instance.
proc mark_cells {names size width} {
  set block [ord::get_db_block]
  set ring [marker_ring cell_marker $size $width]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "mark_cells: no instance $name"
    }
    set box [$inst getBBox]
    draw_ring $ring [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}

# Takes the rows, fill and supply grid out of a picture's database.
proc clear_picture {} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    odb::dbRow_destroy $row
  }
  foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach term [$net getBTerms] {
      odb::dbBTerm_destroy $term
    }
  }
}
