source flow/pb_slice/setup.tcl
load_stage pdn

# SCAN FLOPS
# The slice has no synchronizer, so every flop joins a chain.
set scan_enable_port scan_en
set scan_skip_patterns {}
source flow/scan/swap.tcl

global_connect
write_db $out/scan.odb
