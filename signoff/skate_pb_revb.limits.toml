# Second revision of the top: the east 5% of the width given up, every other target as in the first.
kind = "block"
kit = "asap7"
cells = 34000                      # twice the estimate of 17,000 cells in the top's own logic

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% rail budget; each slice has 1%

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# CLOCKS

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943                  # 1.06 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5                    # AHB fabric, 400 MHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

# PORTS IN FUNCTIONAL MODE

[[timing.port]]
name = ["in_*"]                    # ingress; the parser is far
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["desc_*"]                  # descriptor to the queue manager
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["c0_*", "c1_*", "c2_*", "c3_*", "c4_*", "c5_*", "c6_*", "c7_*"]   # cluster ports; the clusters abut
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["h*"]                      # AHB-Lite on hclk
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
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
name = ["clk", "rst_n"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"

# PORTS IN SCAN SHIFT

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# THROUGHPUT, FROM THE TESTBENCH'S FIGURE LINES

[[goal]]
figure = "bench_write_pct"         # chunks written per cycle, back-to-back ingress
min = 100.0

[[goal]]
figure = "bench_gather_solo_pct"   # one gather port alone, two packets in flight
min = 100.0

[[goal]]
figure = "bench_gather_pct"        # slowest gather port, all ports and ingress loaded
min = 85.0

# OUTLINE, FROM THE STARTING SLICE UTILIZATION OF 50%

[[goal]]
figure = "die_area_um2"            # 844.128 x 297.54 um: eight slices at 50%, spine, zones and port strips
max = 251200.0
