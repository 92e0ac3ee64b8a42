# Bind-table walker and launch gate partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 38000                     # twice the partition's 19,000-cell estimate

[limits]
ir_drop_pct = 2.0                 # partition's share of the 3% static drop per rail

[routing]
top_layer = "M5"

[power]
macro_mw = { fakeregfile_64x64 = 1.0, fakeregfile_128x64 = 1.0 }

# Clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909                 # 1.1 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0                  # 100 MHz scan shift
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

# Outline at RTL freeze: square core at 54% utilization, die 66.420 x 66.420 um
[[goal]]
figure = "die_area_um2"
max = 4415
