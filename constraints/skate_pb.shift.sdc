# CLOCKS
# Both clocks come from the tester at 100 MHz while the chains shift.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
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
# The chains shift in this mode, so scan_en is held high.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Every port at a quarter of the period, on the clock of its chain or
# interface.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ahb_edge [at_mean_arrival hclk]

set ahb_in [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready scan_in[18]}]
set ahb_out [get_ports {hreadyout hrdata* hresp scan_out[18]}]
set_input_delay {*}$ahb_edge -max 2500 $ahb_in
set_input_delay {*}$ahb_edge -min 0 $ahb_in
set_output_delay {*}$ahb_edge -max 2500 $ahb_out
set_output_delay {*}$ahb_edge -min 0 $ahb_out

set core_in [get_ports -filter "direction == input" {in_* desc_* c?_* scan_en}]
set core_out [get_ports -filter "direction == output" {in_* desc_* c?_*}]
set_input_delay {*}$core_edge -max 2500 $core_in
set_input_delay {*}$core_edge -min 0 $core_in
set_output_delay {*}$core_edge -max 2500 $core_out
set_output_delay {*}$core_edge -min 0 $core_out

set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_edge -max 2500 [get_ports $core_scan_in]
set_input_delay {*}$core_edge -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max 2500 [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]

# RESETS
# The resets only feed the first stage of their synchronizer, which is off
# the chains. They have no clock, so they keep a bound and no hold check.
# Both resets reach their synchronizers within one shift period.
set_max_delay 2500 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# The resets have no clock, so they have no hold check.
set_false_path -hold -from [get_ports {rst_n hresetn}]

# CLOCK CROSSINGS
# No chain crosses between the clocks, and the functional crossings carry no
# data while scan_en is high. They keep the functional bound, and no hold
# check, because the two clock trees are not balanced against each other.
# The functional bound from hclk to clk stands in this mode too.
set_max_delay 943 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# No hold check from hclk to clk, whose trees are not balanced together.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# The functional bound from clk to hclk stands in this mode too.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# No hold check from clk to hclk, whose trees are not balanced together.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
