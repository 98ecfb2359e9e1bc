# CLOCK
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so they get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# SCAN
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [get_ports {hdr_* gth_*}]
set_load 10 [get_ports {rst_n port_enable slice_id* scan_* wr_* ptr_* xq_* xg_* xd_* xl_* xr_*}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Cluster ports: the top's budgets at the die edge plus 20 ps for the port strip.
set cluster_in [get_ports -filter "direction == input" {hdr_* gth_*}]
set cluster_out [get_ports -filter "direction == output" {hdr_* gth_*}]
set_input_delay {*}$outside -max 350 $cluster_in
set_input_delay {*}$outside -min 0 $cluster_in
set_output_delay {*}$outside -max 400 $cluster_out
set_output_delay {*}$outside -min 0 $cluster_out

# Spine ports registered at both ends: the top takes 610 ps of the 915 ps
# left after uncertainty, the slice keeps 305 ps. The top holds these inputs
# stable for 30 ps after the mean clock arrival, and the slice pads its input
# registers for the rest of their hold.
set spine_in [get_ports {rst_n port_enable wr_* ptr_take xr_valid* xr_slot* xr_bytes* xr_end* xr_data*}]
set spine_out [get_ports {ptr_valid ptr_index* ptr_freed ptr_double_free xq_* xd_*}]
set_input_delay {*}$outside -max 610 $spine_in
set_input_delay {*}$outside -min 30 $spine_in
set_output_delay {*}$outside -max 610 $spine_out
set_output_delay {*}$outside -min 0 $spine_out

# The grant loop leaves a slice register at xg_ready, passes the top's
# arbiter with no register, and returns into the same slice's grant registers
# in the same cycle. The slice keeps 215 ps out and 190 ps in, and the top's
# grant and wires get 510 ps. Hold is split as for the registered ports.
set grant_out [get_ports xg_ready*]
set grant_in [get_ports {xg_valid xg_port* xg_tag xg_index* xg_free xg_slot*}]
set_output_delay {*}$outside -max 700 $grant_out
set_output_delay {*}$outside -min 0 $grant_out
set_input_delay {*}$outside -max 725 $grant_in
set_input_delay {*}$outside -min 30 $grant_in

# Link entries cross the spine unregistered, from xl_ of one slice to
# xr_link of another in the same cycle. Each slice keeps 130 ps and the
# spine 655 ps. Their hold is split as for the registered spine ports.
set link_out [get_ports xl_*]
set link_in [get_ports xr_link*]
set_output_delay {*}$outside -max 785 $link_out
set_output_delay {*}$outside -min 0 $link_out
set_input_delay {*}$outside -max 785 $link_in
set_input_delay {*}$outside -min 30 $link_in

# Scan ports at a quarter of the period.
set scan_in [get_ports {scan_en scan_in*}]
set scan_out [get_ports scan_out*]
set_input_delay {*}$outside -max [expr {0.25 * 943}] $scan_in
set_input_delay {*}$outside -min 0 $scan_in
set_output_delay {*}$outside -max [expr {0.25 * 943}] $scan_out
set_output_delay {*}$outside -min 0 $scan_out

# SLICE NUMBER
set_input_delay {*}$outside -max 610 [get_ports slice_id*]
set_input_delay {*}$outside -min 0 [get_ports slice_id*]
