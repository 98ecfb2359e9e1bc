source flow/pb_slice/setup.tcl
read_db $out/final.odb

# The top routes over the slice on M7 only, so every layer that the slice
# uses is closed in the abstract.
write_abstract_lef -bloat_occupied_layers $out/pb_slice.lef
