source flow/pb_slice/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs [list $clock_lef] $macro_lefs] {
  read_lef $lef
}
read_verilog $out/synth.v
link_design $design
read_sdc $sdc
source flow/common/rc.tcl

# OUTLINE
# 360 rows of 0.27 um and 3347 sites of 0.054 um, with 1.08 um to the die on
# every side. The die is then 184 row pairs high, so the block keeps its rail
# polarity when the top mirrors it.
initialize_floorplan -site $site -rows 360 -sites 3347 -core_space 1.08
source $platform/openRoad/make_tracks.tcl

set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set middle [expr {($core_left + $core_right) / 2}]

# DATA MACROS
# Two pairs stand upright against the outer (cluster) edge, with their pin
# edges facing across a logic channel. Both are turned upside down, so the
# address and control pins, at the top of a memory as drawn, come to the
# bottom near the arbiter and the spine. Macro m holds bits 128m+127 to 128m
# of the chunk, from west to east.
proc instances_of {master} {
  lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name == $master"] { get_full_name $cell }]
}
set data_macros [instances_of fakeram_256x128]
set link_macro [instances_of fakeram7_256x32]
if {[llength $data_macros] != 4 || [llength $link_macro] != 1} {
  error "expected four data macros and one link macro, found [llength $data_macros] and [llength $link_macro]"
}

set macro_width 16.72
set macro_height 84.0
set channel 30.0                   ;# write and read registers and hold buffers
set macro_bottom [expr {$core_top - $macro_height}]

set first_pair_end [expr {$core_left + 2 * $macro_width + $channel}]
set second_pair [expr {$core_left + 0.054 * floor(($core_right - $core_left - 2 * $macro_width - $channel) / 0.054)}]
set slots [list \
  $core_left R180 \
  [expr {$first_pair_end - $macro_width}] MX \
  $second_pair R180 \
  [expr {$core_right - $macro_width}] MX]
foreach macro $data_macros {x orientation} $slots {
  place_macro -macro_name $macro -location [list $x $macro_bottom] -orientation $orientation
}

# LINK MACRO
# In the middle with the control, pins west and control pins at the bottom.
set link_x [expr {$core_left + 0.054 * round(($middle - 4.18 - $core_left) / 0.054)}]
set link_y [expr {$core_top - 42.0}]
place_macro -macro_name $link_macro -location [list $link_x $link_y] -orientation MX

# TAPS
# The halo keeps rows 2.16 um off the macros, which leaves room for the pin
# access of the memories.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 2.16 -halo_width_y 2.16

# PINS
# Cluster ports go to the outer edge (top as drawn) and the spine ports to the
# bottom. Wide data buses sit over the macro pair that holds their bits, and
# the two read-out lanes toward the side of the die that each one serves.
# The control pins of the spine edge reach halfway into the channels, since
# the middle alone would hold them only two tracks apart.
proc bits {name low high} {
  lmap index [lsort -integer [lmap port [get_ports $name\[*\]] {
    regsub {.*\[(\d+)\]$} [get_full_name $port] {\1}
  }]] {
    if {$index < $low || $index > $high} continue
    string cat $name \[ $index \]
  }
}
proc names {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}

set west_span "$core_left-$first_pair_end"
set east_span "$second_pair-$core_right"
set middle_span "$first_pair_end-$second_pair"
set wide_middle_span "[expr {$first_pair_end - $channel / 2}]-[expr {$second_pair + $channel / 2}]"

set_io_pin_constraint -region top:$west_span -pin_names [bits hdr_rsp_data 0 255]
set_io_pin_constraint -region top:$east_span -pin_names [bits hdr_rsp_data 256 511]
set_io_pin_constraint -region top:$middle_span -pin_names [names {hdr_req_* hdr_rsp_valid gth_*}]

set_io_pin_constraint -region bottom:$west_span -pin_names [concat [bits wr_data 0 255] [bits xd_data 0 127]]
set_io_pin_constraint -region bottom:$east_span -pin_names [concat [bits wr_data 256 511] [bits xd_data 128 255]]
set_io_pin_constraint -region bottom:$wide_middle_span -pin_names [names {
  rst_n port_enable slice_id* scan_* wr_valid wr_index* wr_link* ptr_* xq_* xg_*
  xd_valid* xd_port* xd_tag* xd_slot* xd_bytes* xd_end* xl_* xr_*
}]

# The clock enters at the middle of the spine edge.
place_pin -pin_name clk -layer M5 -location [list $middle 0] -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

# PINS OF THE HAND-OFF
# The top's cluster pins stand straight outside the slice's pins, and the
# clusters abut the top, so a new layout keeps every pin where the committed
# pin orders put it, with the size that place_pins gave it. A port that the
# orders name must exist, and every pin is in them.
set pin_block [ord::get_db_block]
set pin_dbu [$pin_block getDbUnitsPerMicron]
set kept 0
foreach edge {north east south west} {
  set file [open views/pb_slice/pb_slice_$edge.pins]
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line order name direction layer x y
    set term [$pin_block findBTerm $name]
    if {$term eq "NULL"} {
      error "the pin order of the $edge edge names $name, which the slice lacks"
    }
    set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
    set size [list [expr {double([$box xMax] - [$box xMin]) / $pin_dbu}] [expr {double([$box yMax] - [$box yMin]) / $pin_dbu}]]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
    incr kept
  }
  close $file
}
if {$kept != [llength [$pin_block getBTerms]]} {
  error "the committed pin orders place $kept pins of [llength [$pin_block getBTerms]]"
}
puts "pins kept from the committed pin orders: $kept"

report_design_area > $out/reports/floorplan_area.txt
write_db $out/floorplan.odb
