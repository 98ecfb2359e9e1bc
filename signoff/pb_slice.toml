include = "signoff/pb_slice.limits.toml"
design = "designs/pb_slice.json"

# The routed layout; a metal-only trial names its own (-D layout=...).
[vars]
layout = "build/pb_slice/final"

[files]
synth = "build/pb_slice/synth.v"
def = "$layout.def"
gds = "$layout.gds"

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

# UNREAD PORTS
[[allow]]
what = "unread_input"
names = ["slice_id"]
reason = "the slice number is tied at the top for each copy, and no slice logic reads it yet"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"

# PORT BUDGETS
# The slice's own budgets, derived from the top's in the floorplan notes
# (Slice, port budgets). The cluster ports keep the top's budgets plus the
# port strip's share, spine ports leave the spine its share of the period,
# and the link entry crosses the spine unregistered.
[[timing.port]]
name = ["clk"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["hdr_*", "gth_*"]
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["xl_*", "xr_link*"]
modes = ["func"]
input_ns = [0.03, 0.785]
output_ns = [0.0, 0.785]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.03, 0.610]
output_ns = [0.0, 0.610]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["hdr_*", "gth_*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.3, 25.0]
output_pct = [0.0, 25.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# COMMITTED VIEWS
# The abstract and pin orders in views/ are the hand-off's (make handoff, and
# make views-commit to commit them again).
[[rebuilt]]
committed = "views/pb_slice/pb_slice.lef"
built = "build/handoff/pb_slice/pb_slice.lef"

[[rebuilt]]
committed = "views/pb_slice/pb_slice_*.pins"
built = "build/handoff/pb_slice/pb_slice_*.pins"

[[rebuilt]]
committed = "views/pb_slice/pb_slice_spares.txt"
built = "build/handoff/pb_slice/pb_slice_spares.txt"
