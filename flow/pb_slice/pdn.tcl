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
# The M5 offset keeps every strap clear of the macros' edges and halos. A
# strap there loses its vias to the rails or to the memories' supply bars.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.24
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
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
