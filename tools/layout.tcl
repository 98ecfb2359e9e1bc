# ROUTER OPTIONS
# laypnr takes a few options that OpenROAD lacks. The top's layout scripts ask
# for them through these procs, which give nothing where the router is
# OpenROAD, so the scripts run there too.
set laypnr_options [expr {[info commands set_net_routing] ne ""}]

# Keeps nets on a range of layers (set_net_routing).
proc route_on_layers {layers nets} {
  if {$::laypnr_options} {
    set_net_routing -layers $layers $nets
  }
}

# Bounds the tree's skew, which laypnr's tree builder would otherwise spend on
# timing (clock_tree_synthesis -max_skew).
proc skew_bound {skew} {
  expr {$::laypnr_options ? [list -max_skew $skew] : {}}
}

# Repairs only the cells of failing setup paths (repair_timing -few_cells).
proc failing_paths_only {} {
  expr {$::laypnr_options ? {-few_cells} : {}}
}

# Repairs hold only where it misses the margin, with no padding of ends that
# meet it (repair_timing -hold_missed_only).
proc hold_misses_only {} {
  expr {$::laypnr_options ? {-hold_missed_only} : {}}
}
