# CLOCKS
create_clock -name clk -period 943 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The slices' timing views are written from the slice's own constraints, so
# their arcs already carry its 5% derates. Their cell delays are taken as they
# stand rather than derated a second time; the nets into and out of the
# slices keep the derates above, and the views' checks are not derated here.
set_timing_derate -early 1.0 -cell_delay [get_cells -filter "ref_name == pb_slice" *]
set_timing_derate -late 1.0 -cell_delay [get_cells -filter "ref_name == pb_slice" *]

# SCAN
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 5 [get_ports -filter "direction == output" {c?_*}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ahb_edge [at_mean_arrival hclk]

# Ingress from the parser
set ingress_in [get_ports -filter "direction == input" {in_*}]
set_input_delay {*}$core_edge -max 470 $ingress_in
set_input_delay {*}$core_edge -min 0 $ingress_in
set_output_delay {*}$core_edge -max 470 [get_ports in_ready]
set_output_delay {*}$core_edge -min 0 [get_ports in_ready]

# Descriptor to the queue manager
set desc_out [get_ports -filter "direction == output" {desc_*}]
set_input_delay {*}$core_edge -max 425 [get_ports desc_ready]
set_input_delay {*}$core_edge -min 0 [get_ports desc_ready]
set_output_delay {*}$core_edge -max 425 $desc_out
set_output_delay {*}$core_edge -min 0 $desc_out

# Cluster ports
set cluster_in [get_ports -filter "direction == input" {c?_*}]
set cluster_out [get_ports -filter "direction == output" {c?_*}]
set_input_delay {*}$core_edge -max 330 $cluster_in
set_input_delay {*}$core_edge -min 0 $cluster_in
set_output_delay {*}$core_edge -max 380 $cluster_out
set_output_delay {*}$core_edge -min 0 $cluster_out

# AHB-Lite slave
set ahb_in [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_out [get_ports {hreadyout hrdata* hresp}]
set_input_delay {*}$ahb_edge -max 1250 $ahb_in
set_input_delay {*}$ahb_edge -min 0 $ahb_in
set_output_delay {*}$ahb_edge -max 1250 $ahb_out
set_output_delay {*}$ahb_edge -min 0 $ahb_out

# Scan ports at a quarter of their clock's period. Chain 18 holds the hclk
# registers, the others clk's.
set core_scan_in {scan_en}
set core_scan_out {}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_edge -max 236 [get_ports $core_scan_in]
set_input_delay {*}$core_edge -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max 236 [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ahb_edge -max 625 [get_ports {scan_in[18]}]
set_input_delay {*}$ahb_edge -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$ahb_edge -max 625 [get_ports {scan_out[18]}]
set_output_delay {*}$ahb_edge -min 0 [get_ports {scan_out[18]}]

# In this mode scan_en is 0, so the first flop of each slice chain ignores
# its scan input. The slice's timing view still carries that setup check, which
# case analysis would remove in a flat design, so it is cut here. Hold stays.
set_false_path -setup -from [get_ports {scan_in[*]}] -to [get_pins {u_slice*/scan_in[*]}]

# Each slice gates its scan outputs with scan_en, so they are constant in this
# mode, but the slice's timing view has an arc from clk to them. The setup
# check from there across the spine to scan_out is cut. Hold stays.
set_false_path -setup -through [get_pins {u_slice*/scan_out[*]}]

# RESETS
# Both resets are asynchronous at the pins and only feed the first stage of
# their synchronizer. The bound of one period keeps the wire short, and hold
# is meaningless for an input with no clock.
# rst_n reaches its synchronizer within one clk period.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no clock, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]
# hresetn reaches its synchronizer within one hclk period.
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn]
# hresetn has no clock, so it has no hold check.
set_false_path -hold -from [get_ports hresetn]

# CLOCK CROSSINGS
# Configuration crosses to clk and the snapshot back to hclk as held buses
# behind a toggle that passes a two-flop synchronizer. A bound of one clk
# period lets every bus bit settle before the toggle can be seen, and hold
# does not apply between asynchronous clocks.
# The configuration bus settles within one clk period on its way to clk.
set_max_delay 943 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# No hold check from hclk to clk, which are asynchronous.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# The snapshot bus settles within one clk period on its way to hclk.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# No hold check from clk to hclk, which are asynchronous.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
