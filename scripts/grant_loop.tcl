# GRANT LOOP SPLIT
# The top's part of each slice's grant loop at the slow corner: the most,
# over the slice's grant field pins, from its xg_ready pin to that pin on the
# worst path through both, with the slices timed by their views and the
# flow's extracted parasitics. It fails where a part exceeds the top's share of the
# slice's budgets (Slice floorplan, Port budgets).
set corners slow
source flow/skate_pb/setup.tcl
set ::clock_tree_built 1
open_stage final
set_propagated_clock [all_clocks]
read_spef $build/final.spef

set share $::env(GRANT_TOP_SHARE)
set worst 0
set failed 0
set slices [get_cells -filter "ref_name == pb_slice" *]
if {[llength $slices] != 8} {
  error "grant_loop: [llength $slices] slices in $build, not 8"
}
foreach slice $slices {
  set name [get_full_name $slice]
  set ready [get_pins $name/xg_ready*]
  set fields [get_pins "$name/xg_valid $name/xg_port* $name/xg_tag $name/xg_index* $name/xg_free $name/xg_slot*"]
  set most ""
  foreach field $fields {
    set path [lindex [find_timing_paths -through $ready -through $field -path_delay max] 0]
    if {$path eq ""} {
      error "grant_loop: no timed path from $name/xg_ready to [get_full_name $field]"
    }
    set start ""
    set end ""
    foreach point [get_property $path points] {
      set pin [get_full_name [get_property $point pin]]
      if {[string match $name/xg_ready* $pin]} {
        set start [get_property $point arrival]
      } elseif {$pin eq [get_full_name $field]} {
        set end [get_property $point arrival]
      }
    }
    if {$start eq "" || $end eq ""} {
      error "grant_loop: the path to [get_full_name $field] does not pass both grant pins"
    }
    set part [expr {$end - $start}]
    if {$most eq "" || $part > [lindex $most 0]} {
      set most [list $part [get_full_name $field] [get_property $path slack]]
    }
  }
  lassign $most part field slack
  set worst [expr {max($worst, $part)}]
  set verdict [expr {$part <= $share ? "ok" : "over"}]
  if {$verdict eq "over"} {
    incr failed
  }
  puts [format "%s top part %.1f ps to %s, loop slack %.1f ps, %s" $name $part $field $slack $verdict]
}
puts [format "worst top part %.1f ps against a share of %s ps in %s" $worst $share $build]
if {$failed} {
  error "grant_loop: $failed slices over the top's share"
}
