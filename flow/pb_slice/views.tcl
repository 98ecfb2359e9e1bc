# One corner a session, because with several loaded the fast view takes the
# slow clock-to-output and hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set corners [list $corner]
source flow/pb_slice/setup.tcl
read_db $out/final.odb
set ::clock_tree_built 1
read_sdc $out/view.sdc
source flow/common/rc.tcl
set_propagated_clock [all_clocks]

# TIMING VIEW
# Extracted wires of the routed slice. scan_en is left free, so the view
# holds the shift paths and the arcs to scan_out as well as the functional
# ones, and the top's own case analysis picks the mode.
read_spef $out/final.spef
write_timing_model -library_name pb_slice $out/pb_slice_$corner.lib
