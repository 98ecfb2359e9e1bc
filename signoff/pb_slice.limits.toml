kind = "block"
kit = "asap7"
cells = 46000                      # twice the estimate of 23,000 cells per slice

[limits]
ir_drop_pct = 1.0                  # the slice's share of the 3% rail budget; the top has 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 6.0, fakeram7_256x32 = 2.0 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943                  # 1.06 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

# OUTLINE, FROM THE STARTING SLICE UTILIZATION OF 50%

[[goal]]
figure = "die_area_um2"            # 182.898 x 99.36 um at 50% utilization
max = 18200.0
