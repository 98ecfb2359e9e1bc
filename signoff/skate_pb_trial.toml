include = "signoff/skate_pb.toml"
name = "skate_pb_trial"

# METAL-ONLY TRIAL
# The layout is the metal-only ECO's (make metal-eco), run with
# -D layout=build/metal_eco/skate_pb/eco, and must keep every cell of the routed
# layout in its place.
[frozen]
start = "build/skate_pb/final.def"
keep = ["base_layers"]
reason = "a metal-only change wires spare cells that the base layers already hold"
