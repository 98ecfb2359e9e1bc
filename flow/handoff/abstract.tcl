source flow/skate_pb/setup.tcl
read_db $build/final.odb

# The chip routes over the top above M7 only, so every layer that the top uses
# is closed in the abstract.
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
