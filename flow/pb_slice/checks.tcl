source flow/pb_slice/setup.tcl
read_db $out/$::env(CHECK_STAGE).odb
read_sdc $sdc
set block [ord::get_db_block]

# CONSTRAINTS
# An SDC name that matches nothing is only a warning here, so the Makefile
# fails on it from the log.
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $out/reports/check_setup.txt
if {[file size $out/reports/check_setup.txt] > 0} {
  error "constraints leave gaps, see $out/reports/check_setup.txt"
}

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
