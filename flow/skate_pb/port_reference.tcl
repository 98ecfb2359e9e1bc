# REFERENCE REGISTERS ACROSS THE TRUNK'S SPLIT
# The port budgets count from the register nearest the mean clock arrival
# (constraints, Port budgets). Read flat, with the slices' registers among the
# candidates, that register may lie in any slice, and the router's timer
# takes its late arrival for an output's hold check and credits only the clock
# path that it shares with the launching register. A slice on the other side
# of the trunk's west/east split then gets no credit beyond the trunk ahead of
# the split. The procs below find, for each side, the top register nearest the
# mean at the fast corner, so that the ECO can time each slice's cluster
# outputs for hold against the register of the other side, the least credit
# that any flat reference could give.

# The side of the split ("west" or "east") that clocks a pin, found by
# following the clock's drivers up to the trunk's root stages; empty if the
# pin is clocked ahead of the split.
proc trunk_side {pin} {
  for {set step 0} {$step < 64} {incr step} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return ""
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {[regexp {^clock_trunk_root_(west|east)$} $name -> side]} {
      return $side
    }
    set pin [get_pins -quiet $name/A]
    if {$pin eq ""} {
      set pin [get_pins -quiet $name/CLK]
    }
    if {$pin eq ""} {
      return ""
    }
  }
  error "trunk_side: no trunk root within 64 stages of [get_full_name $pin]"
}

# The early and late rising arrival of clock at a register's clock pin, at
# one corner (empty where the session has one).
proc rise_arrival {pin clock corner} {
  set scene [expr {$corner eq "" ? {} : [list -scene $corner]}]
  with_output_to_variable text {report_arrival {*}$scene -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    error "rise_arrival: no rising arrival of $clock at [get_full_name $pin]: $text"
  }
  list $early $late
}

# {{MID PIN} ...}: the mid arrival (between early and late) of clock at
# each top register at the corner. Clock gates and macros are no registers.
proc top_register_mids {clock corner} {
  set mids {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    lassign [rise_arrival $pin $clock $corner] early late
    lappend mids [list [expr {($early + $late) / 2.0}] $pin]
  }
  if {![llength $mids]} {
    error "top_register_mids: $clock reaches no top register"
  }
  return $mids
}

# {west PIN east PIN}: for each side, the clock pin of the top register whose
# mid arrival lies nearest the mean of all top registers at the corner.
proc side_references {clock corner} {
  set mids [top_register_mids $clock $corner]
  set mean [expr {[tcl::mathop::+ {*}[lmap item $mids {lindex $item 0}]] / [llength $mids]}]
  set ranked [lsort -real -index 0 [lmap item $mids {
    list [expr {abs([lindex $item 0] - $mean)}] [lindex $item 1]
  }]]
  set found {}
  foreach item $ranked {
    set side [trunk_side [lindex $item 1]]
    if {$side ne "" && ![dict exists $found $side]} {
      dict set found $side [lindex $item 1]
      puts "reference $side: [get_full_name [lindex $item 1]], [format %.1f [lindex $item 0]] ps from the mean [format %.1f $mean] ps at $corner"
    }
    if {[dict size $found] == 2} {
      return $found
    }
  }
  error "side_references: no top register on both sides of the split"
}

# FLAT REFERENCE
# The flat timing check takes the register nearest the mean over all the
# block's registers, the slices' too, whose registers are clocked the slice's
# mean latency (clock_means.txt of the slice) after its clock pin. This proc
# returns {PIN MEAN}: the top register whose mid arrival lies nearest that
# mean at the corner, and the mean.
proc flat_reference {clock corner means_file} {
  set file [open $means_file]
  set text [read $file]
  close $file
  if {![regexp -line "^$corner registers (\\d+) mean (\\S+)\$" $text -> count latency]} {
    error "flat_reference: no $corner line in $means_file"
  }
  set mids [top_register_mids $clock $corner]
  set sum [tcl::mathop::+ {*}[lmap item $mids {lindex $item 0}]]
  set total [llength $mids]
  set slices [get_pins -of_objects [get_cells -filter "ref_name == pb_slice" *] -filter "name == $clock"]
  if {![llength $slices]} {
    error "flat_reference: no slice clock pins"
  }
  foreach pin $slices {
    lassign [rise_arrival $pin $clock $corner] early late
    set sum [expr {$sum + $count * (($early + $late) / 2.0 + $latency)}]
    incr total $count
  }
  set mean [expr {$sum / $total}]
  set best [lindex [lsort -real -index 0 [lmap item $mids {
    list [expr {abs([lindex $item 0] - $mean)}] [lindex $item 1]
  }]] 0]
  puts "flat reference: [get_full_name [lindex $best 1]], [format %.1f [lindex $best 0]] ps from the flat mean [format %.1f $mean] ps at $corner"
  list [lindex $best 1] $mean
}
