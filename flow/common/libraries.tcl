set platform $::env(FLOW_HOME)/platforms/asap7

# THRESHOLD FLAVORS
# LVT and RVT by default. SLVT is added only where a run shows it pays,
# because the specification allows it on at most 35% of the cells.
set vt_flavors {LVT RVT}
if {[info exists ::env(VT_FLAVORS)]} {
  set vt_flavors $::env(VT_FLAVORS)
}

# CORNERS
set corner_tags {slow SS fast FF typical TT}
set lib_groups {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}

proc cell_libraries {corner} {
  global platform vt_flavors corner_tags lib_groups
  set tag [dict get $corner_tags $corner]
  set files {}
  foreach vt $vt_flavors {
    foreach {group date} $lib_groups {
      lappend files {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib*]
    }
  }
  return $files
}

# CLOCK CELLS
# The clock trees are built from SLVT buffers and clock gates, which the data
# paths don't use. Only the buffer and sequential libraries are read for them.
proc clock_libraries {corner} {
  global platform corner_tags
  set tag [dict get $corner_tags $corner]
  return [concat [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_${tag}_nldm_220122.lib*] \
    [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_SLVT_${tag}_nldm_220123.lib*]]
}

# MACROS
# The kit has one view of each memory, in ns and pF.
set macro_masters {fakeram_256x128 fakeram7_256x32}
set macro_libs [lmap name $macro_masters { string cat $platform/lib/NLDM/$name.lib }]
set macro_lefs [lmap name $macro_masters { string cat $platform/lef/$name.lef }]

# PHYSICAL VIEWS
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set vt_lef_tags {LVT L RVT R SLVT SL}
set cell_lefs [lmap vt $vt_flavors {
  string cat $platform/lef/asap7sc7p5t_28_[dict get $vt_lef_tags $vt]_1x_220121a.lef
}]
set clock_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
