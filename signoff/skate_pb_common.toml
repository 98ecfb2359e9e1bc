patience = 3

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

# SLICE DERATES
# The slices' timing views carry the slice's own 5% derates (10% on its
# memories), so the constraints take the pb_slice instances' cell delays at
# 1.0 and keep 5% on the nets around them (integration notes, Timing views
# and on-chip variation).
[timing]
depth_derates = "the pb_slice instances' cell-delay derate is 1.0 because their timing views are written from the slice's own constraints and already carry its 5% derates (10% on its memories); the nets into and out of the slices keep the top's 5%"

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

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.answer", "u_config_sync.request"]
reason = "the levels of the four-phase handshake that carries the registers to clk and the snapshot to hclk, each through pb_sync"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.config_bus"]
reason = "held register bus, loaded in clk only once the synchronized answer level shows it stable"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.snapshot_bus"]
reason = "held snapshot of the free counts and counters, loaded in hclk only once the synchronized request level shows it stable"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
reason = "the slices' scan inputs are read only in shift mode; in functional mode scan_en is 0 and the first flop of each chain takes its functional input"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "every register is a word at a word address and at most 12 bits wide, and NONSEQ and SEQ transfers are treated alike"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"

# REGISTER PAIRING
# In release 1.4's whole run the RTL check left these registers of the RTL
# without a partner in the final netlist (one-stage pipes whose register it
# names by the pipe's output, and two-dimensional registers whose bits it
# numbers in one index), and then read the 34 registers that they feed as
# different. Synthesis keeps every register under its own name, and the
# equivalence check (tools/equiv.sh skate_pb final) proves the final netlist
# equal to the RTL. Listed here, every point of the RTL check is proved.
[[retimed]]
registers = ["bus_valid", "east_desc_valid", "g_spine*.g_take.u_take.*", "g_spine*.u_port_enable.*", "u_desc.delay_valid", "u_distributor.current_slice", "u_distributor.queue_read*", "u_distributor.take_owed*", "u_distributor.taken_total_q"]
reason = "the RTL check names these registers apart from the final netlist and leaves them without a partner; the equivalence check proves the final netlist equal to the RTL"
