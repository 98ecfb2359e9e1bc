source flow/skate_pb/setup.tcl

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs [list $clock_lef]] {
  read_lef $lef
}
read_lef $slice_lef
read_verilog $netlist
link_design skate_pb
read_sdc constraints/skate_pb.func.sdc
source flow/common/rc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SLICES
set slices {}
foreach inst [$block getInsts] {
  if {[scan [$inst getName] u_slice%d%s index rest] == 1} {
    dict set slices $index $inst
  }
}
if {[dict size $slices] != 8} {
  error "expected eight slice instances u_slice0 to u_slice7, found [dict keys $slices]"
}
set slice_master [[dict get $slices 0] getMaster]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]

# GRIDS
# Slices sit on a multiple of both the site and the M3 and M5 track pitches,
# so that their edge pins stay on the top's tracks, and on row pairs, so that
# the rail polarity at their edges matches the top's rows.
set row_height 0.27
set pair [expr {2 * $row_height}]
set column_grid 0.432

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-9) * $grid}
}

# OUTLINE
# The east zone keeps 12 um for the descriptor stage after the late change
# gives up the east 5% of the width, so the width solves
# width = east edge of the slices + 12 + 0.05 width.
set west_zone 40.0
set channel 6.0
set east_keep 12.0
set strip 4.32                  ;# port strip between the die edge and a slice, 8 row pairs
set spine 90.18                 ;# 167 row pairs

set columns {}
foreach column {0 1 2 3} {
  lappend columns [snap_up [expr {$west_zone + $column * ($slice_width + $channel)}] $column_grid]
}
set slices_east [expr {[lindex $columns 3] + $slice_width}]
set die_width [snap_up [expr {($slices_east + $east_keep) / 0.95}] $column_grid]

# The second revision has given up the strip, and the flow hands it the
# narrower width (TOP_DIE_WIDTH). Everything west of the strip stays where the
# first revision put it.
if {[info exists ::env(TOP_DIE_WIDTH)]} {
  set die_width $::env(TOP_DIE_WIDTH)
  if {$die_width - $slices_east < $east_keep} {
    error [format "a die %.3f um wide leaves %.3f um east of the slices, under %.1f" \
      $die_width [expr {$die_width - $slices_east}] $east_keep]
  }
}
set die_height [snap_up [expr {2 * $strip + 2 * $slice_height + $spine}] $pair]
set margin $pair

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# SLICE PLACEMENT
# Slice i is in column i % 4 and row i / 4. North slices are placed as drawn,
# south slices mirrored in y, so that every slice has its cluster pins on the
# die edge and its spine pins on the spine.
set south_y $strip
set north_y [snap_down [expr {$die_height - $strip - $slice_height}] $pair]
dict for {index inst} $slices {
  set x [lindex $columns [expr {$index % 4}]]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX
  }
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# The channels between slices get no rows, because rows that short would have
# no room for taps and nothing in the channels needs to sit near a slice. The
# rows beside the slices' east and west edges are cut by the same halo. Along
# the spine and the port strips a 2 um halo leaves room for pin access.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x [expr {$channel / 2 + 0.54}] -halo_width_y 2

# Placement blockages over the channels as well, so that the placer does not
# count them as free.
dict for {index inst} $slices {
  if {$index % 4 == 3} continue
  set left [[$inst getBBox] xMax]
  set right [[[dict get $slices [expr {$index + 1}]] getBBox] xMin]
  set bottom [[$inst getBBox] yMin]
  set top [[$inst getBBox] yMax]
  create_blockage -region [list [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] \
                                [expr {double($right) / $dbu}] [expr {double($top) / $dbu}]]
}

# REPORT
set report [open $build/reports/floorplan.txt w]
puts $report [format "die %.3f x %.3f um, core margin %.2f um" $die_width $die_height $margin]
puts $report [format "slice %.3f x %.3f um, channel %.1f um, spine %.2f um" $slice_width $slice_height $channel $spine]
dict for {index inst} $slices {
  set box [$inst getBBox]
  puts $report [format "%s %s %.3f %.3f %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $report

save_stage floorplan
