set corners {slow fast}
source flow/pb_slice/setup.tcl
set ::clock_tree_built 1
load_stage route
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# INPUT BUFFERS
# Each switching input must reach the slice's logic through a buffer. The
# placement buffers most inputs, but leaves the valid flags that meet an
# enable gate, and the reset, which also drives inverters. Each such port
# gets a buffer at its pin for the gates alone, so that its buffered loads
# keep their timing. The port's wire is routed again.
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set buffered {}
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$term getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set gates {}
  foreach load [$net getITerms] {
    set cell [get_lib_cells -of_objects [get_cells [[$load getInst] getName]]]
    if {![get_property $cell is_buffer]} {
      lappend gates [get_pins [$load getName]]
    }
  }
  if {$gates eq ""} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set box [$term getBBox]
  set place [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  insert_buffer -load_pins $gates -buffer_cell BUFx2_ASAP7_75t_L -location $place \
    -buffer_name input_buffer -net_name input_net
  lappend buffered [$term getName]
}

# OUTPUT BUFFERS
# Outputs come from flops or their inverters, but scan_out[0] leaves its
# scan_en gate directly, so a gate that drives a port gets a buffer too.
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$term getIoType] ne "OUTPUT" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set gate 0
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      set cell [get_lib_cells -of_objects [get_cells [[$driver getInst] getName]]]
      if {![get_property $cell is_buffer] && ![get_property $cell is_inverter] && ![get_property $cell is_sequential]} {
        set gate 1
      }
    }
  }
  if {!$gate} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set box [$term getBBox]
  set place [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_L -location $place \
    -buffer_name output_buffer -net_name output_net
  lappend buffered [$term getName]
}
puts "buffered [llength $buffered] ports: $buffered"

# REPAIR
# The new buffer costs about 25 ps on paths that had little more, so setup
# is repaired on the edited netlist before the route. Buffers stay, since
# removing one can leave a port on logic again (scan_out[0] lost its own).
estimate_parasitics -global_routing
repair_timing -setup -skip_buffer_removal

# A flop that still misses takes the LVT twin of its cell, which sets up
# sooner on the same footprint. Repair leaves flops at their first flavor.
foreach end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
  set inst [get_cells -of_objects [get_property $end endpoint]]
  set master [get_property $inst ref_name]
  if {[string match *_ASAP7_75t_R $master]} {
    replace_cell $inst [string map {_75t_R _75t_L} $master]
    puts "[get_full_name $inst]: $master to LVT"
  }
}

# Only new and resized cells may move.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
check_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $out/reports/eco_drc.rpt \
  -droute_end_iter 40 -drc_report_iter_step 5 -verbose 1

write_db $out/eco.odb
