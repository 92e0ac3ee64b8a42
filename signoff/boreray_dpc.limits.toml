# boreray-dpc top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 20000                     # twice the top's own 10,000-cell estimate

[limits]
ir_drop_pct = 1.0                 # top's share of the 3% static drop per rail

[routing]
top_layer = "M7"

# Clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909                 # 1.1 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["ctrl_clk", "ctrl_clk_out"]
modes = ["func"]
period_ns = 1.818                 # 550 MHz, divided from core_clk
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0                  # 100 MHz scan shift
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

# Port budgets, functional interfaces: each link's budget holds for its ready and credit signals too
[[timing.port]]
name = ["launch_req_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["launch_grant_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["sload0_*", "sload1_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["preload0_*", "preload1_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

[[timing.port]]
name = ["fill_req_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["fill_rsp_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["axi_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.80]
output_ns = [0.0, 0.80]

# Port budgets, scan shift
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput and latency, from the workload run of the testbench
[[goal]]
figure = "bench_hit_dwords_per_cycle"
min = 16.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 9

# Outline at RTL freeze: 2:1 die 534.600 x 267.300 um, channels between partitions at most 12 um
[[goal]]
figure = "die_area_um2"
max = 142900
