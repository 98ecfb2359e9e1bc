include = ["signoff/skate_pb_eco1.limits.toml", "signoff/skate_pb_common.toml"]
design = "designs/skate_pb_eco1.json"

# FIRST METAL-ONLY CHANGE
# The first revision's routed layout with DROPS made to stop at 0xFFFF in
# spares alone (make eco1). The RTL and bench are the patched copies in
# build/eco1, and equivalence holds the layout to the patched RTL's synthesis.
[files]
synth = "build/eco1/synth.v"
def = "build/skate_pb_eco1/final.def"
gds = "build/skate_pb_eco1/final.gds"

[frozen]
start = "build/skate_pb/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change wires spare cells that the base layers of release 1.2 already hold, and moves no pin"

# OWN TARGETS
# No cell of the base layers is added, removed, resized or moved.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The change script rewires 43 nets (the stage's list of changed nets), and
# these are routed with every other net's wires held as special wiring, so
# the router can move no other net: 43 bound the nets rerouted. Routed
# incrementally, without the hold, the router moved 78 and 97 neighbouring
# nets (run record, release 1.3).
[[goal]]
figure = "nets_rerouted"
max = 43

# COMMITTED VIEWS
# A metal-only change moves no pin, so the abstract and pin orders must equal
# those of release 1.2's first revision. The spare list is the level's own,
# with the used spares marked.
[[rebuilt]]
committed = "views/skate_pb/skate_pb.lef"
built = "build/handoff/skate_pb_eco1/skate_pb_eco1.lef"

[[rebuilt]]
committed = "views/skate_pb/skate_pb_*.pins"
built = "build/handoff/skate_pb_eco1/skate_pb_*.pins"

[[rebuilt]]
committed = "views/skate_pb_eco1/skate_pb_eco1_spares.txt"
built = "build/handoff/skate_pb_eco1/skate_pb_eco1_spares.txt"
