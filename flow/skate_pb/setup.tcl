source flow/common/libraries.tcl
source flow/common/dont_use.tcl
source tools/layout.tcl

set build build/skate_pb
set slice_build build/pb_slice
set netlist $build/synth.v
set slice_lef $slice_build/pb_slice.lef
set slice_lib $slice_build/pb_slice_slow.lib

# Trial runs on another netlist or slice abstract.
foreach {name variable} {TOP_BUILD build TOP_NETLIST netlist SLICE_LEF slice_lef SLICE_LIB slice_lib} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}
file mkdir $build/reports

# TIMING VIEWS
# The slow corner alone, where setup is judged, unless a stage names more.
if {![info exists corners]} {
  set corners slow
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach lib [concat [cell_libraries $corner] [clock_libraries $corner]] {
    read_liberty {*}$corner_option $lib
  }

  # The slice stays a black box until its views are written.
  set view [string map [list _slow. _$corner.] $slice_lib]
  if {[file exists $view]} {
    read_liberty {*}$corner_option $view
  } else {
    puts "pb_slice has no $corner view yet, paths into the slices are not timed"
  }
}

# HOLD DELAY CELLS
# The kit's delay cells (HB1 to HB4, RVT) give about 15 to 50 ps at the fast
# corner in one cell, where its smallest buffer gives about 12 ps. They stay
# out of the netlist with the other fractional drives and are freed only
# while hold is repaired, so that a path that needs 40 to 80 ps of delay
# takes one to three cells rather than three to seven buffers. Every hold
# repair of the top goes through this proc.
proc repair_hold {args} {
  set cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
  unset_dont_use $cells
  repair_timing -hold {*}$args
  set_dont_use $cells
}

# Opens the database of an earlier stage with its constraints.
proc open_stage {stage} {
  global build
  read_db $build/$stage.odb
  uplevel #0 {
    read_sdc constraints/skate_pb.func.sdc
    source flow/common/rc.tcl
    set_routing_layers -signal M2-M7 -clock M4-M7
  }
}

# Writes the database and the DEF of a stage.
proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
  write_def $build/$stage.def
}
