source flow/common/libraries.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs [list $clock_lef] $macro_lefs] {
  read_lef $lef
}
read_def build/pb_slice/place.def

# Rows, supply wires and supply pins would hide the placement.
source flow/spares/markers.tcl
clear_picture
save_image -resolution 0.25 $::env(IMAGE)
