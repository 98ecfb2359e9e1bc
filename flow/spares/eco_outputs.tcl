# OUTPUTS OF A METAL-ONLY ECO
# The database, netlist, extracted parasitics and timing summary of a changed
# level. Sourced by flow/spares/metal_eco.tcl and flow/spares/eco_finish.tcl
# with block, eco_out, stem, corners, platform, touched_names (the changed
# nets) and write_def (0 where the DEF is already the stage's own) set.

# DATABASE, DEF AND NETLIST
write_db $eco_out/${stem}.odb
if {$write_def} {
  write_def $eco_out/${stem}.def
}
set physical {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DECAP|FILLER|TAPCELL)} $master] && [lsearch -exact $physical $master] < 0} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $eco_out/${stem}.v

# TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_out/${stem}.spef
foreach corner $corners {
  read_spef -corner $corner $eco_out/${stem}.spef
}
set summary [open $eco_out/${stem}_summary.txt w]
foreach corner $corners {
  puts $summary "$corner wns [format %.1f [worst_slack -max -corner $corner]]"
  puts $summary "$corner hold [format %.1f [worst_slack -min -corner $corner]]"
}
close $summary
report_check_types -max_slew -max_capacitance -violators > $eco_out/${stem}_electrical.txt
file delete -force $eco_out/${stem}_paths.txt
foreach name $touched_names {
  set net [$block findNet $name]
  if {[$net getSigType] eq "SIGNAL" && ![string match spare_g* $name]} {
    report_checks -through [get_nets $name] -path_delay max -corner slow >> $eco_out/${stem}_paths.txt
    report_checks -through [get_nets $name] -path_delay min -corner fast >> $eco_out/${stem}_paths.txt
  }
}
