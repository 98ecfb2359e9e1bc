source flow/common/libraries.tcl
source flow/common/dont_use.tcl

set design pb_slice
set out build/pb_slice
set sdc constraints/pb_slice.func.sdc
file mkdir $out/reports

# LIBRARIES
# The slow corner alone, where setup is judged, unless a stage names more.
# The memories have one view, which serves every corner.
if {![info exists corners]} {
  set corners slow
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  foreach lib [concat [cell_libraries $corner] [clock_libraries $corner] $macro_libs] {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}

# A saved stage with its constraints, wires, layers and cell choice. The
# slice routes on M2 to M6, and its clock on M4 and above.
proc load_stage {name} {
  global out sdc dont_use_cells
  read_db $out/$name.odb
  read_sdc $sdc
  source flow/common/rc.tcl
  set_routing_layers -signal M2-M6 -clock M4-M6
  set_dont_use $dont_use_cells
}
