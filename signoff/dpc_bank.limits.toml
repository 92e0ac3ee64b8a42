# Cache bank partition, placed four times: the specification's limits
kind = "block"
kit = "asap7"
cells = 42000                     # twice the bank's 21,000-cell estimate

[limits]
ir_drop_pct = 2.0                 # partition's share of the 3% static drop per rail

[routing]
top_layer = "M6"

[power]
macro_mw = { fakeram7_64x256 = 2.5, fakeram_32x46 = 1.0, fakeregfile_64x64 = 1.0 }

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

# Outline at RTL freeze: 3:2 core at 52% utilization, die 139.536 x 93.420 um
[[goal]]
figure = "die_area_um2"
max = 13040
