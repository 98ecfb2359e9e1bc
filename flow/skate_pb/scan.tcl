source flow/skate_pb/setup.tcl
open_stage pdn

# SCAN FLOPS
# The first stage of each synchronizer may go metastable, so it stays a
# plain flop and off the chains.
set block [ord::get_db_block]
set scan_enable_port scan_en
set scan_skip_patterns {}
foreach inst [$block getInsts] {
  if {[string match *.meta\$* [$inst getName]]} {
    lappend scan_skip_patterns [$inst getName]
  }
}
puts "synchronizer first stages kept plain: $scan_skip_patterns"
source flow/scan/swap.tcl

global_connect
save_stage scan
