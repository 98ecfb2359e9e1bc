source flow/common/libraries.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs [list $clock_lef]] {
  read_lef $lef
}
read_lef build/pb_slice/pb_slice.lef
read_def build/skate_pb/final.def

# Rows, fill and the supply grid would hide the cells and the spine's wires.
set block [ord::get_db_block]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach term [$net getBTerms] {
    odb::dbBTerm_destroy $term
  }
}
# SPARE GROUPS
source flow/spares/markers.tcl
mark_spare_groups 14 2.4
save_image -resolution 0.8 $::env(IMAGE)
