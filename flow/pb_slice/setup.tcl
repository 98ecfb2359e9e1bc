source flow/common/libraries.tcl
source flow/common/dont_use.tcl

set design pb_slice
set out build/pb_slice
set sdc constraints/pb_slice.func.sdc
file mkdir $out/reports

# LIBRARIES
# One corner a session: the slow one, where setup is judged.
foreach lib [cell_libraries slow] {
  read_liberty $lib
}
foreach lib $macro_libs {
  read_liberty $lib
}

# A saved stage with its constraints, wires and cell choice.
proc load_stage {name} {
  global out sdc dont_use_cells
  read_db $out/$name.odb
  read_sdc $sdc
  source flow/common/rc.tcl
  set_dont_use $dont_use_cells
}
