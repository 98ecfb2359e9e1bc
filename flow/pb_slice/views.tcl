# One corner a session, because with several loaded the fast view takes the
# slow clock-to-output and hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set corners [list $corner]
source flow/pb_slice/setup.tcl
read_db $out/clock.odb
set ::clock_tree_built 1
read_sdc $out/view.sdc
source flow/common/rc.tcl
set_propagated_clock [all_clocks]

# TIMING VIEW
# Placed wires behind the clock tree, for the top's placement. The view is
# written again from the routed slice.
estimate_parasitics -placement
write_timing_model -library_name pb_slice $out/pb_slice_$corner.lib
