# MEAN CLOCK LATENCY OF THE SLICE'S REGISTERS
# The mean of the early and late clock arrival at the slice's registers,
# counted from its clock pin, at one corner a session, as a flat timing of
# the block sees them behind each slice's pin. The top's ECO reads it to
# find the mean clock arrival over all registers of the block (eco.tcl,
# Flat hold at the inputs). Memories and clock gates are no registers here,
# as in the port budgets' mean.
set corner $::env(MEANS_CORNER)
set corners [list $corner]
source flow/pb_slice/setup.tcl
read_db $out/final.odb
set ::clock_tree_built 1
read_sdc $out/view.sdc
source flow/common/rc.tcl
set_propagated_clock [all_clocks]
read_spef $out/final.spef

set count 0
set sum 0.0
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} {
    error "no rising arrival of clk at [get_full_name $pin]: $text"
  }
  set sum [expr {$sum + ($early + $late) / 2.0}]
  incr count
}
if {$count == 0} {
  error "clk reaches no register of the slice"
}
set file [open $out/clock_means_$corner.txt w]
puts $file "$corner registers $count mean [format %.3f [expr {$sum / $count}]]"
close $file
