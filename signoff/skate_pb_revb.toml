include = ["signoff/skate_pb_revb.limits.toml", "signoff/skate_pb_common.toml"]
design = "designs/skate_pb.json"

[files]
synth = "build/skate_pb/synth.v"
def = "build/skate_pb_revb/final.def"
gds = "build/skate_pb_revb/final.gds"

# FIRST REVISION
# The pin comparison: west, north and south pins keep their shapes and every
# edge its order. The descriptor pins keep their order and their heights on
# the east edge, which now stands 42.206 um further west.
# Logic is not compared with the first layout. Both revisions start from the
# same synthesis, which equiv and rtl prove the final netlist against, but
# the chains are stitched by location and the timing repair rebuilds some
# gates, so against the first layout 8,525 scan inputs and 370 data inputs of
# registers differ.
[frozen]
start = "build/skate_pb/final.def"
keep = ["pins", "pin_order"]
except = ["desc_*"]
reason = "the east edge moved 42.206 um west when the queue manager took the east 5% of the width, and the descriptor pins moved with it"

# COMMITTED VIEWS
# The abstract and the pin orders that the neighbours read, held to the
# hand-off of this layout.
[[rebuilt]]
committed = "views/skate_pb_revb/skate_pb_revb.lef"
built = "build/handoff/skate_pb_revb/skate_pb_revb.lef"

[[rebuilt]]
committed = "views/skate_pb_revb/skate_pb_revb_*.pins"
built = "build/handoff/skate_pb_revb/skate_pb_revb_*.pins"

[[rebuilt]]
committed = "views/skate_pb_revb/skate_pb_revb_spares.txt"
built = "build/handoff/skate_pb_revb/skate_pb_revb_spares.txt"
