source flow/common/libraries.tcl

set design $::env(FLAT_DESIGN)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)

# LIBRARIES
set vt_flavors {LVT RVT SLVT}
foreach lib [concat [cell_libraries $corner] $macro_libs] {
  read_liberty $lib
}

# NETLISTS AND PARASITICS
# The slice alone serves to compare these figures with its own flow's.
if {$design eq "skate_pb"} {
  read_verilog $::env(FLAT_SLICE_NETLIST)
}
read_verilog $::env(FLAT_NETLIST)
link_design $design
read_spef $::env(FLAT_SPEF)
if {$design eq "skate_pb"} {
  foreach slice [get_cells -filter "ref_name == pb_slice" *] {
    read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
  }
}

# CONSTRAINTS
# The level's own constraints, with clocks through the built trees. The
# memories have only a typical view, so they get the slice's wider derate.
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# The top's constraints cut setup from scan_in to the slices' scan_in pins,
# which are no endpoints once the slices are read flat. The same cut is made
# through those pins, because with scan_en at 0 the first flop of each slice
# chain ignores its scan input. Hold stays.
if {$design eq "skate_pb" && $mode eq "func"} {
  set_false_path -setup -from [get_ports {scan_in[*]}] -through [get_pins {u_slice*/scan_in[*]}]
}

# WORST PATHS
set paths [file rootname $report]_paths.txt
report_checks -path_delay max -group_path_count 5 -format end > $paths
report_checks -path_delay min -group_path_count 5 -format end >> $paths
report_checks -path_delay max -format full_clock_expanded -digits 1 >> $paths
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $paths

set out [open $report w]
puts $out "design $design"
puts $out "mode $mode"
puts $out "corner $corner"

# ANNOTATION
with_output_to_variable text {report_parasitic_annotation}
foreach line [split $text \n] {
  if {[string trim $line] ne ""} {
    puts $out "annotation [string trim $line]"
  }
}

# SLACK
foreach {side option} {setup -max hold -min} {
  with_output_to_variable text [list report_worst_slack $option -digits 3]
  puts $out "worst $side [lindex [string trim $text] end]"
  with_output_to_variable text [list report_tns $option -digits 3]
  puts $out "tns $side [lindex [string trim $text] end]"
}

# CLUSTER PORTS
# The worst hold slack at each slice's cluster outputs and from its cluster
# inputs, in functional mode.
if {$design eq "skate_pb" && $mode eq "func"} {
  foreach slice [get_cells -filter "ref_name == pb_slice" *] {
    regexp {([0-9]+)$} [get_full_name $slice] -> column
    set outputs [get_ports -filter "direction == output" c${column}_*]
    set inputs [get_ports -filter "direction == input" c${column}_*]
    foreach {side ports option} [list outputs $outputs -to inputs $inputs -from] {
      with_output_to_variable text [list report_checks -path_delay min $option $ports -format end]
      if {[regexp {\n(\S+)[^\n]*\s(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text -> end slack]} {
        puts $out "cluster c$column $side hold [llength $ports] $slack $end"
      } else {
        puts $out "cluster c$column $side hold [llength $ports] --- ---"
      }
    }
  }
}

# CLOCK ARRIVALS
# Each register's rising-edge clock arrival, early and late, in functional
# mode only, since shift runs on the same trees.
if {$mode eq "func"} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set root [get_nets -quiet $name]
    if {$root ne ""} {
      puts $out "root $name [llength [get_pins -quiet -of_objects $root]]"
    }
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      with_output_to_variable text [list report_arrival -digits 3 $pin]
      set master [get_property [$pin instance] ref_name]
      if {[regexp "\\($name \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        puts $out "arrival $name [get_full_name $pin] $master $early $late"
      } else {
        puts $out "arrival $name [get_full_name $pin] $master --- ---"
      }
    }
  }
}
puts $out "end"
close $out
