source flow/pb_slice/setup.tcl
read_db $out/place.odb
read_sdc $out/view.sdc
source flow/common/rc.tcl

# SLOW CORNER VIEW
# Placed wires and ideal clocks, for the top's placement. The view is written
# again from the routed slice.
estimate_parasitics -placement
write_timing_model -library_name pb_slice $out/pb_slice_slow.lib
