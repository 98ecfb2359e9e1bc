include = "signoff/skate_pb.limits.toml"
design = "designs/skate_pb.json"
patience = 3

[files]
synth = "build/skate_pb/synth.v"
def = "build/skate_pb/final.def"
gds = "build/skate_pb/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/skate_pb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/skate_pb.shift.sdc"]

# HARDENED SLICE
[[macro]]
name = "pb_slice"
lef = "build/pb_slice/pb_slice.lef"
gds = "build/pb_slice/final.gds"
lib = { slow = "build/pb_slice/pb_slice_slow.lib", typical = "build/pb_slice/pb_slice_typical.lib", fast = "build/pb_slice/pb_slice_fast.lib" }
report = "build/signoff/pb_slice/report.json"

# MEMORIES
# The kit's models OR each write into the old word, so simulation takes the
# project's overwrite models with the kit's pins.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
reason = "both resets are asynchronous at the pins and pass a two-flop synchronizer"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"
