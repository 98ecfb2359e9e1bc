source flow/common/libraries.tcl

set design $::env(CHECK_DESIGN)
set def $::env(CHECK_DEF)
set out $::env(CHECK_OUT)
file mkdir $out

# PHYSICAL VIEWS
read_lef $tech_lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
if {$design eq "skate_pb"} {
  read_lef build/pb_slice/pb_slice.lef
}
read_def $def

# LIBRARIES
set vt_flavors {LVT RVT SLVT}
foreach lib [concat [cell_libraries slow] $macro_libs] {
  read_liberty $lib
}
if {$design eq "skate_pb"} {
  read_liberty build/pb_slice/pb_slice_slow.lib
}

# WIRES
# The kit has one set of RC rules, so one estimate serves the slow and the
# fast corner.
source flow/common/rc.tcl
if {$design eq "skate_pb"} {
  set_routing_layers -signal M2-M7 -clock M4-M7
} else {
  set_routing_layers -signal M2-M6 -clock M4-M6
}
estimate_parasitics -placement -spef_file $out/$design.spef
write_verilog $out/$design.v
puts "export: $design from $def"
