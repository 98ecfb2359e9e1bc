# PATHS FROM ONE PORT
# The worst setup and hold paths from a port of a top level at one corner,
# read as its timing views are written (one corner loaded, the view
# constraints without input drivers, the level's extraction), with the
# loads and wire capacitance of every net on the worst setup path. It
# compares a port's timing in an ECO level with its base's.
set corner $::env(PORT_CORNER)
set corners [list $corner]
set ::clock_tree_built 1
source flow/skate_pb/setup.tcl
read_db $build/final.odb
read_sdc $::env(PORT_SDC)
source flow/common/rc.tcl
set_propagated_clock [all_clocks]
read_spef $build/final.spef

set port [get_ports -quiet $::env(PORT_NAME)]
if {[llength $port] != 1} {
  error "port_paths: no single port $::env(PORT_NAME) in $build"
}
set out [open $::env(PORT_REPORT) w]
foreach delay {max min} {
  set path [lindex [find_timing_paths -from $port -path_delay $delay] 0]
  if {$path eq ""} {
    error "port_paths: no timed $delay path from [get_full_name $port]"
  }
  puts $out [format "%s\t%s\tarrival %.2f\tslack %.2f" $delay \
    [get_full_name [get_property $path endpoint]] \
    [get_property $path arrival] [get_property $path slack]]
}
close $out
report_checks -from $port -path_delay max -format full_clock_expanded -fields {cap slew fanout} -digits 2 >> $::env(PORT_REPORT)
report_checks -from $port -path_delay min -format full_clock_expanded -fields {cap slew fanout} -digits 2 >> $::env(PORT_REPORT)
set path [lindex [find_timing_paths -from $port -path_delay max] 0]
set seen {}
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [lsearch -exact $seen [get_full_name $net]] >= 0} {
    continue
  }
  lappend seen [get_full_name $net]
  report_net -digits 3 $net >> $::env(PORT_REPORT)
}
