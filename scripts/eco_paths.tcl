# TIMING OF A METAL-ONLY CHANGE
# The worst setup path at SS and hold path at FF through each net that the
# change made or rewired (every eco1_* net and the nets whose loads it moved),
# and the level's worst paths, from the ECO stage's database and extraction.
# The base level is read the same way for its worst paths.
set corners {slow fast}
source flow/skate_pb/setup.tcl
set level $::env(PATHS_BUILD)
set report $::env(PATHS_REPORT)
set ::clock_tree_built 1
read_db $level/final.odb
read_sdc constraints/skate_pb.func.sdc
source flow/common/rc.tcl
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $level/final.spef
}

set out [open $report w]
puts $out "# net\tsetup_ss_ps\thold_ff_ps"
foreach name $::env(PATHS_NETS) {
  set nets [get_nets -quiet $name]
  if {[llength $nets] == 0} {
    error "eco_paths: no net $name in $level"
  }
  foreach net $nets {
    set setup [lindex [find_timing_paths -through $net -path_delay max -corner slow] 0]
    set hold [lindex [find_timing_paths -through $net -path_delay min -corner fast] 0]
    if {$setup eq "" || $hold eq ""} {
      error "eco_paths: no timed path through [get_full_name $net]"
    }
    puts $out [format "%s\t%.1f\t%.1f" [get_full_name $net] [get_property $setup slack] [get_property $hold slack]]
  }
}
puts $out [format "level\t%.1f\t%.1f" [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
close $out

report_checks -path_delay max -corner slow -format full_clock_expanded > $report.worst_setup
report_checks -path_delay min -corner fast -format full_clock_expanded > $report.worst_hold
report_check_types -max_slew -max_capacitance -max_fanout > $report.electrical
