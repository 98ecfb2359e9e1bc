source flow/pb_slice/setup.tcl
read_db $out/$::env(CHECK_STAGE).odb
read_sdc $sdc
set block [ord::get_db_block]

# CONSTRAINTS
# An SDC name that matches nothing is only a warning here, so the Makefile
# fails on it from the log.
# The spare flops' clock pins are tied by design, so a list of unclocked
# pins that holds nothing else is left out of the gaps.
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $out/reports/check_setup.txt
set file [open $out/reports/check_setup.txt]
set gaps {}
set spare_clocks 0
set in_unclocked 0
foreach line [split [string trimright [read $file]] \n] {
  if {[regexp {^Warning: There are \d+ unclocked register/latch pins\.$} $line]} {
    set in_unclocked 1
  } elseif {$in_unclocked && [regexp {^  spare_g\d+_flop(_rst)?/CLK$} $line]} {
    incr spare_clocks
  } else {
    set in_unclocked 0
    lappend gaps $line
  }
}
close $file
if {[llength $gaps] > 0} {
  error "constraints leave gaps, see $out/reports/check_setup.txt"
}
puts "check_setup: no gaps but the $spare_clocks tied clock pins of the spare flops"

# MACROS
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  error "no macros found"
}
foreach macro $macros {
  set box [$macro getBBox]
  if {![$macro isPlaced]} {
    error "[$macro getName] is not placed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "[$macro getName] lies outside the die"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      error "[$first getName] overlaps [$second getName]"
    }
  }
}

# CELLS
check_placement -verbose

# SUPPLIES
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  error "$open_pins supply pins are on no net"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}
puts "placement checks passed: [llength $macros] macros, no supply pin open, constraints complete"
