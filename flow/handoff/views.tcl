# One corner a session, because with several loaded the fast view takes the
# slow clock-to-output and hides hold misses in the chip.
set corner $::env(VIEW_CORNER)
set corners [list $corner]
set ::clock_tree_built 1
source flow/skate_pb/setup.tcl

read_db $build/final.odb
read_sdc $::env(VIEW_SDC)
source flow/common/rc.tcl
set_propagated_clock [all_clocks]

# TIMING VIEW
# Extracted wires of the routed top, with the slices timed by their own views
# of the same corner. scan_en is left free, as in the slice's views, so the
# chip's own case analysis picks the mode.
read_spef $build/final.spef
write_timing_model -library_name skate_pb $::env(VIEW_LIB)
