include = "signoff/pb_slice.toml"
name = "pb_slice_trial"

# METAL-ONLY TRIAL
# The layout is the metal-only ECO's (make metal-eco), run with
# -D layout=build/metal_eco/pb_slice/eco, and must keep every cell of the routed
# layout in its place.
[frozen]
start = "build/pb_slice/final.def"
keep = ["base_layers"]
reason = "a metal-only change wires spare cells that the base layers already hold"
