# First metal-only ECO on the first revision's base layers: every limit of the first revision holds.
include = "signoff/skate_pb.limits.toml"
