include = "signoff/pb_slice.limits.toml"
design = "designs/pb_slice.json"

[files]
synth = "build/pb_slice/synth.v"
def = "build/pb_slice/final.def"
gds = "build/pb_slice/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pb_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pb_slice.shift.sdc"]

# MEMORIES
# The kit's models OR each write into the old word, so simulation takes the
# project's overwrite models with the kit's pins.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"
