source flow/common/libraries.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs [list $clock_lef]] {
  read_lef $lef
}
read_lef build/pb_slice/pb_slice.lef
read_def build/skate_pb/place.def

# Rows, supply wires and the thousands of port pins would hide the placement.
source flow/spares/markers.tcl
clear_picture

# Cells are too small to see at this scale, so the picture shows their density.
save_image -resolution 0.8 -display_option {{Heat Maps/Placement Density} true} $::env(IMAGE)
