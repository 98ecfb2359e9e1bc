source flow/common/libraries.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs [list $clock_lef] $macro_lefs] {
  read_lef $lef
}
read_def build/pb_slice/final.def

# Rows, fill and the supply grid would hide the cells and signal wires.
source flow/spares/markers.tcl
clear_picture

# SPARE GROUPS
mark_spare_groups 4 0.8
save_image -resolution 0.25 $::env(IMAGE)
