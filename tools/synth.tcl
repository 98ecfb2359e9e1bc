set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

source flow/common/libraries.tcl
source flow/common/dont_use.tcl
set_thread_count 8

# LIBRARIES
# Slow corner first, because the first library sets the units (ps, fF) of
# the constraints. The memories come last since theirs are ns and pF.
foreach lib [cell_libraries slow] {
  read_liberty $lib
}
foreach lib $macro_libs {
  read_liberty $lib
}
foreach lib $::env(SYNTH_BOX_LIBS) {
  if {[file exists $lib]} {
    read_liberty $lib
  }
}
set_dont_use $synth_dont_use
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
source flow/common/rc.tcl

# REGISTERS
# Every register of the RTL keeps its cell and polarity, so that sign-off
# can pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes -include rtl -library_dir rtl {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers, so the
# clocks are ideal here. A latency of 0 ends the estimate of the tree, which
# would otherwise move every port delay by the tree's depth.
set_clock_latency 0 [all_clocks]

# Clock gates are instantiated in their wrapper and must stay as written.
set_dont_touch [get_cells -hierarchical *.u_icg]

synthesize -stages $out/stages

report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_register_record $out/synth_registers.tsv
write_netlist $out/synth.v
