include = ["signoff/skate_pb.limits.toml", "signoff/skate_pb_common.toml"]
design = "designs/skate_pb.json"

# The routed layout; a metal-only trial names its own (-D layout=...).
[vars]
layout = "build/skate_pb/final"

[files]
synth = "build/skate_pb/synth.v"
def = "$layout.def"
gds = "$layout.gds"

# COMMITTED VIEWS
# The abstract and pin orders in views/ are the hand-off's (make handoff, and
# make views-commit to commit them again).
[[rebuilt]]
committed = "views/skate_pb/skate_pb.lef"
built = "build/handoff/skate_pb/skate_pb.lef"

[[rebuilt]]
committed = "views/skate_pb/skate_pb_*.pins"
built = "build/handoff/skate_pb/skate_pb_*.pins"

[[rebuilt]]
committed = "views/skate_pb/skate_pb_spares.txt"
built = "build/handoff/skate_pb/skate_pb_spares.txt"
