source flow/skate_pb/setup.tcl
open_stage floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]

# Port names by pattern, in bus and bit order.
proc ports_matching {pattern} {
  global block
  set names {}
  foreach term [$block getBTerms] {
    if {[regexp $pattern [$term getName]]} {
      lappend names [$term getName]
    }
  }
  if {$names eq {}} {
    error "no port matches $pattern"
  }
  lsort -dictionary $names
}

# Spreads pins evenly over [low, high] along the west or east edge.
proc spread_on_side {names edge low high} {
  global die_width
  set step [expr {($high - $low) / [llength $names]}]
  if {$step < 0.096} {
    error "[llength $names] pins do not fit between $low and $high um"
  }
  set x [expr {$edge eq "west" ? 0 : $die_width}]
  set y [expr {$low + $step / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $x $y] -force_to_die_boundary
    set y [expr {$y + $step}]
  }
}

# SPINE EDGES
set north_bottom $die_height
set south_top 0
foreach inst [$block getInsts] {
  if {![string match u_slice* [$inst getName]]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set north_bottom [expr {min($north_bottom, double([$box yMin]) / $dbu)}]
  } else {
    set south_top [expr {max($south_top, double([$box yMax]) / $dbu)}]
  }
}

# WEST EDGE
# Ingress faces the spine, where the write bus starts. The AHB slave takes
# the edge above it and the scan ports and core reset the edge below.
spread_on_side [ports_matching {^in_}] west [expr {$south_top + 2}] [expr {$north_bottom - 2}]
spread_on_side [ports_matching {^h}] west [expr {$north_bottom + 5}] [expr {$die_height - 5}]
spread_on_side [concat rst_n [ports_matching {^scan_}]] west 10 [expr {$south_top - 5}]

# The clock enters at the southwest corner, nearest the chip's clock spine.
place_pin -pin_name clk -layer M4 -location {0 3} -force_to_die_boundary

# EAST EDGE
# The descriptor leaves at the east end of the write bus. In the revision
# without the east strip these pins move west together, in this order.
spread_on_side [ports_matching {^desc_}] east [expr {$south_top + 30}] [expr {$north_bottom - 30}]

# CLUSTER PORTS
# Each cluster port lands on the die edge straight outside the slice pin that
# it feeds, so the port strip holds one buffer and a short wire per bit. Pins
# that would fall on one track are pushed east by two tracks.
foreach inst [$block getInsts] {
  if {[scan [$inst getName] u_slice%d%s index rest] != 1} continue
  set y [expr {$index < 4 ? $die_height : 0}]
  set placed {}
  foreach name [ports_matching "^c${index}_"] {
    set slice_pin [string range $name [string length c${index}_] end]
    set iterm [$inst findITerm $slice_pin]
    if {$iterm eq "NULL"} {
      error "[$inst getName] has no pin $slice_pin for port $name"
    }
    set box [$iterm getBBox]
    lappend placed [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] $name]
  }
  set last -1
  foreach pair [lsort -real -index 0 $placed] {
    lassign $pair x name
    set x [expr {max($x, $last + 0.096)}]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
    set last $x
  }
}

# REPORT
set unplaced {}
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$term getName]
  }
}
if {$unplaced ne {}} {
  error "ports without a pin: $unplaced"
}
write_pin_placement $build/reports/pins.txt

save_stage pins
