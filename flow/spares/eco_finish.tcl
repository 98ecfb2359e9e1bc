# END OF A METAL-ONLY ECO ROUTED WITH THE OTHER NETS HELD
# Reads the spliced DEF (scripts/def_splice.py), which is the stage's own DEF
# and differs from the patched one only in the changed nets' wiring, checks
# that every changed net is wired, and writes the database, netlist,
# parasitics and timing summary (flow/spares/eco_outputs.tcl).
set corners {slow fast}
source flow/spares/eco_level.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs [list $clock_lef] $block_lefs] {
  read_lef $lef
}
read_def $eco_out/${stem}.def
set ::clock_tree_built 1
read_sdc $sdc
source flow/common/rc.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set touched_names [read_touched]
foreach name $touched_names {
  set net [$block findNet $name]
  if {$net eq "NULL" || ([$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1)} {
    error "changed net $name has no wire in the spliced DEF"
  }
}
puts "eco: [llength $touched_names] nets rerouted: $touched_names"

set write_def 0
source flow/spares/eco_outputs.tcl
