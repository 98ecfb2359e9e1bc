source flow/pb_slice/setup.tcl
read_db $out/clock.odb
set ::clock_tree_built 1
read_sdc $out/view.sdc
source flow/common/rc.tcl
set_propagated_clock [all_clocks]

# SLOW CORNER VIEW
# Placed wires behind the clock tree, for the top's placement. The view is
# written again from the routed slice.
estimate_parasitics -placement
write_timing_model -library_name pb_slice $out/pb_slice_slow.lib
