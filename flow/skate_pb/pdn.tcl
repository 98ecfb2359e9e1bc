source flow/skate_pb/setup.tcl
open_stage pins

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 and M6 straps in the spine and the zones, and M7
# straps across the whole die. The repair buffers crowd the rows beside the
# slices' spine edges, so a VDD and VSS pair of M6 straps runs just inside
# each edge of the spine, with the other pairs spread evenly between them at
# about 10.8 um. At 10.8 um from the slices' edges the M2 rails there dropped
# 2.1% of the supply. The M6 pairs cost the spine about 7% of its horizontal
# tracks. The M5 straps stand at 5.4 um for the same crowded rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set south_top 0
set north_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {![string match u_slice* [$inst getName]]} continue
  if {[$inst getOrient] eq "R0"} {
    set north_bottom [expr {min($north_bottom, [[$inst getBBox] yMin])}]
  } else {
    set south_top [expr {max($south_top, [[$inst getBBox] yMax])}]
  }
}
set strap_pair 0.672                          ;# two 0.288 um straps 0.096 um apart
set first_pair [expr {double($south_top) / $dbu + 2.2}]
set last_pair [expr {double($north_bottom) / $dbu - 2.2 - $strap_pair}]
set gaps [expr {round(($last_pair - $first_pair) / 10.8)}]
set m6_pitch [expr {0.064 * floor(($last_pair - $first_pair) / $gaps / 0.064)}]
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set m6_offset [expr {fmod($first_pair - $core_bottom, $m6_pitch)}]

define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.35
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen's own cut array between M6 and M7 breaks the V6 spacing rule of the
# kit's deck, so the cuts are spread out.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# SLICES
# Every M7 strap drops onto the M6 straps of the slices below it.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells pb_slice -halo {2 2 2 2}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
