# First metal-only ECO on the second revision's base layers: every limit of the second revision holds.
include = "signoff/skate_pb_revb.limits.toml"
