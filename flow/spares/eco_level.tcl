# LEVEL OF A METAL-ONLY ECO
# The stage's folder and output stem, and the level's setup, routing layers,
# constraints and macro LEFs, for the ECO scripts in this folder. A script
# sets corners first where it times more than the slow corner.
set level $::env(ECO_LEVEL)
set eco_out $::env(ECO_OUT)
set stem [expr {[info exists ::env(ECO_STEM)] ? $::env(ECO_STEM) : "eco"}]
if {$level eq "pb_slice"} {
  source flow/pb_slice/setup.tcl
  set signal_layers M2-M6
  set clock_layers M4-M6
  set sdc constraints/pb_slice.func.sdc
  set block_lefs $macro_lefs
} else {
  source flow/skate_pb/setup.tcl
  set signal_layers M2-M7
  set clock_layers M4-M7
  set sdc constraints/skate_pb.func.sdc
  set block_lefs [list $slice_lef]
}

# The changed nets' names, as the change stage wrote them, one a line.
proc read_touched {} {
  global eco_out stem
  set file [open $eco_out/${stem}_touched.txt]
  set names [split [string trim [read $file]] \n]
  close $file
  return $names
}
