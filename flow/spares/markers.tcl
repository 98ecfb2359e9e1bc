# SPARE GROUP MARKERS
# A square ring of size um on M8, which neither level routes on, marks each
# spare group in a picture, since pictures are drawn without the GUI's
# highlights.
proc mark_spare_groups {size width} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set half [expr {round($size / 2.0 * $dbu)}]
  set width [expr {round($width * $dbu)}]
  set marker [odb::dbNet_create $block spare_marker]
  $marker setSpecial
  set ring [odb::dbSWire_create $marker ROUTED]
  set layer [[ord::get_db_tech] findLayer M8]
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
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    foreach {x1 y1 x2 y2} [list \
      [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y - $half + $width}] \
      [expr {$x - $half}] [expr {$y + $half - $width}] [expr {$x + $half}] [expr {$y + $half}] \
      [expr {$x - $half}] [expr {$y - $half}] [expr {$x - $half + $width}] [expr {$y + $half}] \
      [expr {$x + $half - $width}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]] {
      odb::dbSBox_create $ring $layer $x1 $y1 $x2 $y2 STRIPE
    }
  }
}

# A ring of size um on M8 around each named instance.
proc mark_cells {names size width} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set half [expr {round($size / 2.0 * $dbu)}]
  set width [expr {round($width * $dbu)}]
  set marker [odb::dbNet_create $block cell_marker]
  $marker setSpecial
  set ring [odb::dbSWire_create $marker ROUTED]
  set layer [[ord::get_db_tech] findLayer M8]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "mark_cells: no instance $name"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach {x1 y1 x2 y2} [list \
      [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y - $half + $width}] \
      [expr {$x - $half}] [expr {$y + $half - $width}] [expr {$x + $half}] [expr {$y + $half}] \
      [expr {$x - $half}] [expr {$y - $half}] [expr {$x - $half + $width}] [expr {$y + $half}] \
      [expr {$x + $half - $width}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]] {
      odb::dbSBox_create $ring $layer $x1 $y1 $x2 $y2 STRIPE
    }
  }
}
