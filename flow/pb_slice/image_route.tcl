source flow/common/libraries.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs [list $clock_lef] $macro_lefs] {
  read_lef $lef
}
read_def build/pb_slice/final.def

# Rows, fill and the supply grid would hide the cells and signal wires.
set block [ord::get_db_block]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
foreach inst [$block getInsts] {
  if {[string match "FILLER*" [[$inst getMaster] getName]] || [string match "DECAP*" [[$inst getMaster] getName]]} {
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
# SPARE GROUPS
# A square ring of 4 um on M8, which neither level routes on, marks each
# group, since the picture is drawn without the GUI's highlights.
set dbu [$block getDbUnitsPerMicron]
set half [expr {round(4 / 2.0 * $dbu)}]
set width [expr {round(0.8 * $dbu)}]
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
save_image -resolution 0.25 $::env(IMAGE)
