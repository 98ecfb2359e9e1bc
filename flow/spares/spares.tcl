# SPARE CELLS
# Groups of unused cells, placed after global placement and fixed, so that a
# later fix can be wired in metal alone (the floorplan notes, Spare cells).
# Every group holds the same cells in one row, each input tied by the group's
# own tie cells and each output left open. The logic and the tie cells are
# dont_touch; the flops are left free, since the tree builder stops on a
# dont_touch flop, and their clock pins are tied, which keeps them off the
# tree. The asynchronous flop's set and reset pins are tied inactive (high),
# every other input low. No spare is a scan flop, so none joins a chain.
#
# Names: spare_gNN_KIND for a spare, spare_gNN_tielo and spare_gNN_tiehi for
# the group's tie cells, spare_gNN_lo and spare_gNN_hi for their nets.

# Kind, master and the inputs tied high (all others are tied low). The kit
# has no two-input multiplexer cell: AO22 and the group's inverter make one.
set spare_kinds {
  nand2_0  NAND2x1_ASAP7_75t_R     {}
  nand2_1  NAND2x1_ASAP7_75t_R     {}
  nor2_0   NOR2x1_ASAP7_75t_R      {}
  nor2_1   NOR2x1_ASAP7_75t_R      {}
  inv_0    INVx2_ASAP7_75t_R       {}
  inv_1    INVx2_ASAP7_75t_R       {}
  aoi22    AOI22x1_ASAP7_75t_R     {}
  oai22    OAI22x1_ASAP7_75t_R     {}
  ao22     AO22x1_ASAP7_75t_R      {}
  xor2     XOR2x1_ASAP7_75t_R      {}
  buf_2    BUFx2_ASAP7_75t_R       {}
  buf_4    BUFx4_ASAP7_75t_R       {}
  delay    HB2xp67_ASAP7_75t_R     {}
  flop     DFFHQNx1_ASAP7_75t_R    {}
  flop_rst DFFASRHQNx1_ASAP7_75t_R {RESETN SETN}
}

# Reach asked of the groups: no placed cell farther than this from one.
set spare_reach 40.0

# Width of one group's row in database units.
proc spare_group_width {} {
  global spare_kinds
  set db [ord::get_db]
  set width 0
  foreach {kind master high} $spare_kinds {
    incr width [[$db findMaster $master] getWidth]
  }
  foreach master {TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R} {
    incr width [[$db findMaster $master] getWidth]
  }
  return $width
}

# Group centres along a region of the core, in um: one line of groups down
# the region's long axis, at the pitch that keeps every point of the region
# within the reach of a centre. Returns a list of {x y} pairs.
proc spare_line {x1 y1 x2 y2} {
  global spare_reach
  set width [expr {$x2 - $x1}]
  set height [expr {$y2 - $y1}]
  if {$width >= $height} {
    set length $width
    set half [expr {$height / 2.0}]
  } else {
    set length $height
    set half [expr {$width / 2.0}]
  }
  # Half a group's row is added to the distance across, since the reach is
  # measured to the group's centre.
  set across [expr {$half + 4.0}]
  if {$across >= $spare_reach} {
    error "spare_line: region $x1 $y1 $x2 $y2 is too wide for one line of groups"
  }
  set pitch [expr {2.0 * sqrt($spare_reach * $spare_reach - $across * $across)}]
  set count [expr {max(1, int(ceil($length / $pitch)))}]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {($index + 0.5) * $length / $count}]
    if {$width >= $height} {
      lappend centres [list [expr {$x1 + $along}] [expr {($y1 + $y2) / 2.0}]]
    } else {
      lappend centres [list [expr {($x1 + $x2) / 2.0}] [expr {$y1 + $along}]]
    }
  }
  return $centres
}

# Fixed cells and hard blockages by row, as intervals in database units, so
# that a group is set only on free sites.
proc spare_occupancy {} {
  set block [ord::get_db_block]
  set rows [lsort -integer -index 1 [lmap row [$block getRows] {
    list $row [lindex [$row getOrigin] 1]
  }]]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set halo [$inst getHalo]
      if {$halo ne "NULL"} {
        lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
          [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
      }
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set occupied {}
  foreach item $rows {
    set row [lindex $item 0]
    set box [$row getBBox]
    set used {}
    foreach other $boxes {
      lassign $other x1 y1 x2 y2
      if {$y1 < [$box yMax] && $y2 > [$box yMin]} {
        lappend used [list $x1 $x2]
      }
    }
    dict set occupied [$row getName] $used
  }
  return [list [lmap item $rows { lindex $item 0 }] $occupied]
}

# Sets one group in the free row span nearest to its centre (um), fixed
# (FIRM in the database, FIXED in the DEF),
# with its inputs tied. Returns the group's span {x1 y1 x2 y2} in um.
proc place_spare_group {index centre rows occupied_name} {
  global spare_kinds
  upvar $occupied_name occupied
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set width [spare_group_width]
  lassign $centre cx cy
  set cx [expr {round($cx * $dbu)}]
  set cy [expr {round($cy * $dbu)}]

  # The free span nearest to the centre, over every row segment within 20 um
  # of it and every site within 40 um along the row.
  set found {}
  set best Inf
  foreach row $rows {
    set box [$row getBBox]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $cy)}]
    if {$dy > 20 * $dbu} continue
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set used [dict get $occupied [$row getName]]
    set start [expr {$origin + (($cx - $width / 2 - $origin) / $site) * $site}]
    for {set step 0} {$step < 40 * $dbu / $site} {incr step} {
      set dx [expr {$step * $site}]
      if {hypot($dx, $dy) >= $best} break
      foreach x [list [expr {$start + $dx}] [expr {$start - $dx}]] {
        if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
        set clear 1
        foreach span $used {
          if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set found [list $row $x]
          set best [expr {hypot($dx, $dy)}]
          break
        }
      }
    }
  }
  if {$found eq ""} {
    error "spare group $index: no free span of [expr {double($width) / $dbu}] um within 20 um of its centre"
  }
  lassign $found row x
  set y [lindex [$row getOrigin] 1]
  set orient [$row getOrient]
  dict lappend occupied [$row getName] [list $x [expr {$x + $width}]]

  set group [format g%02d $index]
  set low [odb::dbNet_create $block spare_${group}_lo]
  set high [odb::dbNet_create $block spare_${group}_hi]
  set cells {}
  foreach {kind master pins} [list tielo TIELOx1_ASAP7_75t_R {} {*}$spare_kinds tiehi TIEHIx1_ASAP7_75t_R {}] {
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group}_$kind]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set name [$mterm getName]
      if {$kind eq "tielo"} {
        $iterm connect $low
      } elseif {$kind eq "tiehi"} {
        $iterm connect $high
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect [expr {$name in $pins ? $high : $low}]
      }
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    if {![string match flop* $kind]} {
      $inst setDoNotTouch 1
    }
    incr x [[$inst getMaster] getWidth]
    lappend cells $inst
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  return [list [expr {double([lindex $found 1]) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {double($x) / $dbu}] [expr {double($y + [[$row getSite] getHeight]) / $dbu}]]
}

# Places a group at each centre (um) and writes the groups to a report.
proc insert_spares {centres report} {
  lassign [spare_occupancy] rows occupied
  set file [open $report w]
  puts $file "# group x1 y1 x2 y2 (um), one row of spares with their tie cells"
  set index 0
  foreach centre $centres {
    set span [place_spare_group $index $centre $rows occupied]
    puts $file [format "g%02d %.3f %.3f %.3f %.3f" $index {*}$span]
    incr index
  }
  close $file
  global_connect
  puts "spares: $index groups of [expr {[llength $::spare_kinds] / 3}] cells and two tie cells"
}
