# Chains follow the placement: the scan flops are taken in bands of 20 rows,
# west to east in one band and back in the next, and the run is cut into
# chains of equal length. Each chain starts at scan_in[k], and scan_out[k] is
# the last flop's QN behind an AND with the scan enable, so the output stays
# low in functional mode.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set band [expr {round(5.4 * $dbu)}]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set location [$inst getLocation]
  set row [expr {[lindex $location 1] / $band}]
  set x [lindex $location 0]
  if {$row % 2} {
    set x [expr {-$x}]
  }
  lappend flops [list $row $x $inst]
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
set count [llength $flops]
if {$count == 0} {
  error "scan stitch: no scan flops"
}

set length [expr {($count + $scan_chains - 1) / $scan_chains}]
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set input_term [$block findBTerm ${scan_in_port}\[$chain\]]
  set output_term [$block findBTerm ${scan_out_port}\[$chain\]]
  if {$input_term eq "NULL" || $output_term eq "NULL"} {
    error "scan stitch: no port for chain $chain"
  }

  set previous [$input_term getNet]
  foreach member $members {
    set inst [lindex $member 2]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties the scan output low. Its driver gives way to the gate.
  set output [$output_term getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $output
  set last [lindex $members end 2]
  $gate setLocation {*}[$last getLocation]
  $gate setPlacementStatus PLACED
  puts "scan stitch: chain $chain has [llength $members] flops"
}

# Tie cells that fed only the old scan outputs.
foreach inst [$block getInsts] {
  if {![regexp {^TIE(LO|HI)} [[$inst getMaster] getName] -> level]} continue
  set net [[$inst findITerm [string index $level 0]] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
  }
}
