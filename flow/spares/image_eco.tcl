source flow/common/libraries.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs [list $clock_lef]] {
  read_lef $lef
}
read_lef build/pb_slice/pb_slice.lef
read_def $::env(IMAGE_DEF)
source flow/spares/markers.tcl

# USED SPARES
# Each spare that the change wired, from the stage's list, and the nets it
# joins other than its group's ties and the clock.
set used {}
set changed {}
set list [open $::env(IMAGE_USED)]
foreach line [split [read $list] "\n"] {
  if {$line eq "" || [string match "#*" $line]} continue
  lassign [split $line "\t"] name master connections
  lappend used $name
  foreach connection [split $connections] {
    set net [lindex [split $connection :] 1]
    if {![regexp {^(spare_g\d+_(lo|hi)|clknet.*|-)$} $net] && $net ni $changed} {
      lappend changed $net
    }
  }
}
close $list
if {$used eq ""} {
  error "image_eco: no used spare in $::env(IMAGE_USED)"
}

# Rows, fill and the supply grid would hide the cells and wires.
set block [ord::get_db_block]
clear_picture

# WHOLE TOP
mark_cells $used 8 1.2
save_image -resolution 0.8 $::env(IMAGE)

# CHANGED REGION
# Only the changed nets keep their wires here, so that the new routing shows.
set xs {}
set ys {}
foreach name [concat $used [lmap bit {0 15} { string cat "u_counters.drops\\\[$bit\\\]\$_DFF_P_" }]] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "image_eco: no instance $name"
  }
  lassign [$inst getLocation] x y
  lappend xs $x
  lappend ys $y
}
foreach net [$block getNets] {
  if {[$net getName] ni $changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set dbu [$block getDbUnitsPerMicron]
set margin [expr {15 * $dbu}]
save_image -resolution 0.1 -area [list \
  [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($dbu)}]] $::env(IMAGE_CLOSE)
