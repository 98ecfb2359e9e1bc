source flow/pb_slice/setup.tcl
load_stage floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 along the rows, straps on M5 across them and on M6
# along them. The M6 straps are the block's supply pins, where the top's M7
# straps land.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# A strap that ends on a macro's edge or on the edge of its halo loses its
# vias to the rails or to the memories' supply bars. The M5 offset is the
# one that keeps the straps farthest from every such edge. A pair covers
# 0.312 um from 0.06 um left of its offset.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach x [list [$box xMin] [$box xMax]] {
    foreach shift {-2.16 0 2.16} {
      lappend edges [expr {$x / double($dbu) + $shift - $core_left}]
    }
  }
}
set m5_offset 0
set best -1
for {set step 0} {$step < 540} {incr step} {
  set offset [expr {$step * 0.01}]
  set clearance 5.4
  foreach edge $edges {
    set into [expr {fmod(fmod($edge - $offset + 0.06, 5.4) + 5.4, 5.4)}]
    set gap [expr {$into <= 0.312 ? 0 : min($into - 0.312, 5.4 - $into)}]
    set clearance [expr {min($clearance, $gap)}]
  }
  if {$clearance > $best} {
    set best $clearance
    set m5_offset $offset
  }
}
puts "M5 strap offset $m5_offset um, [format %.3f $best] um clear of the macro edges"
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.576 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACROS
# The memories' supply pins are M4 bars across their width. The M5 straps
# that run over them pick these up.
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo 2.16
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
write_db $out/pdn.odb
