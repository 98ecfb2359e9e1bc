source flow/common/libraries.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs [list $clock_lef] $macro_lefs] {
  read_lef $lef
}
read_def build/pb_slice/final.def

# Rows, fill and the supply grid would hide the cells and signal wires.
set block [ord::get_db_block]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
foreach inst [$block getInsts] {
  if {[string match "FILLER*" [[$inst getMaster] getName]] || [string match "DECAP*" [[$inst getMaster] getName]]} {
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
mark_spare_groups 4 0.8
save_image -resolution 0.25 $::env(IMAGE)
