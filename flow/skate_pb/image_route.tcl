source flow/common/libraries.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs [list $clock_lef]] {
  read_lef $lef
}
read_lef build/pb_slice/pb_slice.lef
read_def build/skate_pb/final.def

# Rows, fill and the supply grid would hide the cells and the spine's wires.
source flow/spares/markers.tcl
clear_picture

# SPARE GROUPS
mark_spare_groups 14 2.4
save_image -resolution 0.8 $::env(IMAGE)
