# Latest arrival of clk, with derates, at the top's registers, at the slices'
# clock pins and at the top's port registers, as min, max and mean in ps.
proc arrival_line {name pins} {
  set values [lmap pin $pins { get_property $pin arrival_max_rise }]
  if {[llength $values] == 0} {
    return "$name none\n"
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  format "%s %d min %.1f max %.1f mean %.1f\n" $name [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean
}

proc clock_arrivals {} {
  set top_pins {}
  foreach pin [get_pins -of_objects [all_registers -clock clk -cells] -filter "is_clock"] {
    if {![string match u_slice* [get_full_name $pin]]} {
      lappend top_pins $pin
    }
  }

  # Port registers are the flops right behind the ingress and descriptor
  # ports. The cluster ports end in the slices.
  set port_cells [get_cells -of_objects [concat \
    [get_fanout -from [get_ports -filter "direction == input" {in_* desc_ready}] -endpoints_only] \
    [get_fanin -to [get_ports -filter "direction == output" {in_ready desc_*}] -startpoints_only]]]
  set port_pins {}
  foreach pin [get_pins -of_objects $port_cells -filter "is_clock"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_property $cell liberty_cell] is_sequential] && ![string match ICG* [get_property $cell ref_name]]} {
      lappend port_pins $pin
    }
  }

  string cat [arrival_line "top registers" $top_pins] \
    [arrival_line "slice clock pins" [get_pins u_slice*/clk]] \
    [arrival_line "top port registers" $port_pins]
}
