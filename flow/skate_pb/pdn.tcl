source flow/skate_pb/setup.tcl
open_stage pins

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 and M6 straps in the spine and the zones, and M7
# straps across the whole die. The M6 straps cost the spine about 7% of its
# horizontal tracks, so their pitch is kept at 10.8 um. The M5 straps stand
# at 5.4 um, because the repair buffers crowd the rows beside the slices, and
# at 10.8 um their M2 rails dropped 20 mV (3.2%).
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 2.7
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
