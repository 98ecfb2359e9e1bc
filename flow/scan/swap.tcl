# Each flop becomes the scan flop of the same drive and threshold. The kit's
# scan flop has only QN, as the plain flops that synthesis uses, so data pins
# carry over unchanged. Until the chains are stitched, SI reads the flop's
# own QN, which keeps every input driven and adds no long wire.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable_term [$block findBTerm $scan_enable_port]
if {$scan_enable_term eq "NULL"} {
  error "scan swap: no port $scan_enable_port"
}
set scan_enable [$scan_enable_term getNet]

set swapped 0
set skipped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavor]} continue
  set name [$inst getName]
  if {[lsearch -glob $scan_skip_patterns $name] >= 0} {
    incr skipped
    continue
  }

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    error "scan swap: no scan twin of $master"
  }
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan swap: $swapped flops swapped, $skipped left plain"
