# FIRST METAL-ONLY CHANGE
# DROPS stops at 0xFFFF. The drop register reaches the counter's increment
# as drop_n (QN) and, through one inverter, as drop. Both are taken from a
# gated drop_eco_n: its loads move to it, and the inverter takes it as its
# input. The gate reads a spare flop, full, set as the count reaches 0xFFFF,
# so one cell stands between the drop register and the counter's carry chain
# (a detector of the count in its place cost about 420 ps at SS, run record
# Release 1.3):
#   drop_eco_n = AO22(drop_n, hi, full, hi)            an OR
#   full       = INV(full_n)                           full_n is the flop's QN
#   full'      = AOI22(full_n, hit_n, reset, reset)    reset is the core reset, high
#   hit_n      = NAND(half[0], half[1])                drops[15:1] all ones and (drops[0] or drop)
#   half       = AND(quad, quad)                       two, AO22 with B1 B2 tied low
#   quad       = NOR(pair_n, pair_n)                   four
#   pair_n     = NAND of two of drops[15:1] and low    eight
#   low        = NAND(drops_n[0], drop_n)              drops[0] or drop
# An AOI22 (B1 B2 tied low) or an OAI22 (A2 B2 tied low) stands in for a
# NAND where a group has no NAND left.
set nand_kinds {nand2_0 nand2_1 aoi22 oai22}
set nor_kinds {nor2_0 nor2_1}

# Names of bus bits may be stored with escaped brackets.
proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "change: no instance $name"
  }
  return $inst
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "change: [$inst getName] drives no net"
}

# The inverse of a net: an inverter's output on it, behind buffers.
proc inverse {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} {
      return [output_net $inst]
    }
    if {[string match BUF* $master]} {
      set found [inverse [output_net $inst]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Registers that a pin's cell reaches through logic, as INSTANCE/PIN.
proc reached_registers {iterm depth} {
  set inst [$iterm getInst]
  if {[regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]} {
    return [list "[$inst getName]/[[$iterm getMTerm] getName]"]
  }
  if {$depth == 0} {
    error "change: the cone of [$inst getName] is deeper than the counter's"
  }
  set reached {}
  foreach load [[output_net $inst] getITerms] {
    if {[$load isInputSignal]} {
      lappend reached {*}[reached_registers $load [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $reached]
}

# Loads of a net that feed only the counter's D pins.
proc counter_loads {net skip} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] in $skip} continue
    if {[[$iterm getMTerm] getName] eq "SI"} continue
    foreach end [reached_registers $iterm 24] {
      if {![regexp {^u_counters\.drops\\?\[\d+\\?\]\$_DFF_P_/D$} $end]} {
        error "change: [$net getName] reaches $end through [[$iterm getInst] getName]"
      }
    }
    lappend loads $iterm
  }
  if {$loads eq ""} {
    error "change: [$net getName] has no counter load"
  }
  return $loads
}

# COUNTER NETS
set drop_register [find_inst {u_ingress.drop$_DFF_P_}]
set drop_n [output_net $drop_register]
set drop [inverse $drop_n]
if {$drop eq ""} {
  error "change: no inverter on [$drop_n getName]"
}
set drop_inverter [[$drop getFirstOutput] getInst]
set low_loads [counter_loads $drop_n [list $drop_inverter]]
set high_loads [counter_loads $drop {}]

set bits {}
set registers {}
for {set bit 0} {$bit < 16} {incr bit} {
  set register [find_inst "u_counters.drops\[$bit\]\$_DFF_P_"]
  lappend registers $register
  set value [inverse [output_net $register]]
  if {$value eq ""} {
    error "change: no inverter on drops\[$bit\]"
  }
  lappend bits $value
}
set bit_0_n [output_net [lindex $registers 0]]

# The core reset leaves its synchronizer as QN, high in reset.
set reset [output_net [find_inst {u_reset_sync.u_core_sync.q$_DFF_P_}]]

# SPARES IN REACH
# Free spares by kind within 40 um (the reach of the spare plan) of the
# counter's registers, against the cells that the change needs.
lassign [centre $registers] register_x register_y
set in_reach {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_g\d+_(\w+)$} [$inst getName] -> kind] || [spare_used $inst]} continue
  lassign [centre [list $inst]] x y
  if {hypot($x - $register_x, $y - $register_y) <= 40.0 * $dbu} {
    dict incr in_reach $kind
  }
}
puts "eco: needs 10 NAND (nand2, aoi22 or oai22), 4 nor2, 3 ao22, 1 aoi22, 1 inv and 1 flop"
puts "eco: free within 40 um of the DROPS registers: [lsort -stride 2 [dict get $in_reach]]"

# SPARES
# Each term takes the nearest free spare to the pins that it joins. The gate,
# the flop and the flop's logic go first, from the counter's loads back. The
# compare then goes from the registers up.
set gate [pick_spare ao22 {*}[centre $low_loads]]
set flop [pick_spare flop {*}[centre [list $gate]]]
set flop_inverse [pick_spare {inv_0 inv_1} {*}[centre [list $gate]]]
set next [pick_spare aoi22 {*}[centre [list $flop]]]
set hit [pick_spare $nand_kinds {*}[centre [list $next]]]

set drivers [list [lindex $registers 0] $drop_register]
set low [pick_spare $nand_kinds {*}[centre $drivers]]
set sources [concat [lmap net [lrange $bits 1 end] { [$net getFirstOutput] getInst }] [list $low]]

# Each half of the compare (four pairs, two quads and their AND) takes one
# group whole, so that only the halves' outputs travel between groups.
set pairs {}
set quads {}
set halves {}
foreach half {0 1} {
  set needs [concat [lrepeat 4 $nand_kinds] [lrepeat 2 $nor_kinds] [list ao22]]
  set cells [pick_spares $needs {*}[centre [lrange $sources [expr {8 * $half}] [expr {8 * $half + 7}]]]]
  lappend pairs {*}[lrange $cells 0 3]
  lappend quads {*}[lrange $cells 4 5]
  lappend halves [lindex $cells 6]
}

# WIRING
# The NAND-like kinds take their two inputs on pins that make them a NAND.
proc nand_inputs {inst a b} {
  switch -glob [[$inst getMaster] getName] {
    NAND2* { return [dict create A $a B $b] }
    AOI22* { return [dict create A1 $a A2 $b] }
    OAI22* { return [dict create A1 $a B1 $b] }
  }
  error "change: [$inst getName] is no NAND"
}

# The flop joins the drop register's clock net, so that both launch alike.
set clock [[$drop_register findITerm CLK] getNet]

set low_net [wire_spare $low [nand_inputs $low $bit_0_n $drop_n] eco1_drops_low]
set inputs [concat [lrange $bits 1 end] [list $low_net]]
set pair_nets {}
foreach inst $pairs pair {0 1 2 3 4 5 6 7} {
  set terms [nand_inputs $inst [lindex $inputs [expr {2 * $pair}]] [lindex $inputs [expr {2 * $pair + 1}]]]
  lappend pair_nets [wire_spare $inst $terms eco1_drops_pair_n_$pair]
}
set quad_nets {}
foreach inst $quads quad {0 1 2 3} {
  set terms [dict create A [lindex $pair_nets [expr {2 * $quad}]] B [lindex $pair_nets [expr {2 * $quad + 1}]]]
  lappend quad_nets [wire_spare $inst $terms eco1_drops_quad_$quad]
}
set half_nets {}
foreach inst $halves half {0 1} {
  set terms [dict create A1 [lindex $quad_nets [expr {2 * $half}]] A2 [lindex $quad_nets [expr {2 * $half + 1}]]]
  lappend half_nets [wire_spare $inst $terms eco1_drops_half_$half]
}
set hit_n [wire_spare $hit [nand_inputs $hit {*}$half_nets] eco1_drops_hit_n]

# The flop's D pin is wired once its QN net exists.
set full_n [wire_spare $flop [dict create CLK $clock] eco1_drops_full_n]
set full [wire_spare $flop_inverse [dict create A $full_n] eco1_drops_full]
set next_net [wire_spare $next [dict create A1 $full_n A2 $hit_n B1 $reset B2 $reset] eco1_drops_full_next]
move_loads [list [$flop findITerm D]] $next_net

set drop_eco_n [wire_spare $gate [dict create A1 $drop_n A2 hi B1 $full B2 hi] eco1_drop_n]
move_loads [concat $low_loads [list [$drop_inverter findITerm A]]] $drop_eco_n

# MAPPING
# Each term's spare, its distance from its loads' centre and from the DROPS
# registers' centre.
foreach inst [concat [list $low] $pairs $quads $halves [list $hit $next $flop $flop_inverse $gate]] {
  set output [output_net $inst]
  set loads [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  lassign [centre [list $inst]] x y
  lassign [centre $loads] load_x load_y
  puts [format "eco: map %s %s %s %.1f %.1f" [$output getName] [$inst getName] [[$inst getMaster] getName] \
    [expr {hypot($x - $load_x, $y - $load_y) / $dbu}] [expr {hypot($x - $register_x, $y - $register_y) / $dbu}]]
}
