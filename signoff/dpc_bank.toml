# Cache bank sign-off
include = "signoff/dpc_bank.limits.toml"
design = "designs/dpc_bank.json"

[files]
synth = "build/dpc_bank/synth.v"
def = "build/dpc_bank/final.def"
gds = "build/dpc_bank/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dpc_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpc_bank.shift.sdc"]

# Port budgets of the top's side: 35% of the period ahead of an input, 45% ahead of the request lanes,
# the fill bus and the reset, which fan out over the top, and 60% ahead of resp_ready and behind every output
[[timing.port]]
name = ["req_*", "fill_valid", "fill_mshr*", "fill_data*", "fill_err", "rst_n"]
input_ns = [0.0, 0.409]

[[timing.port]]
name = ["resp_ready"]
input_ns = [0.0, 0.545]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.318]
output_ns = [0.0, 0.545]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Memories, with the project's own models
[[macro]]
name = "fakeram_32x46"
model = ["models/fakeram_32x46.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# Memory of the walker, which the top's testbench simulates around the bank
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# Unread inputs
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "every level keeps the same test ports, and the partition's clock gates take scan_en, so test_mode has no load here"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after the first global placement"

# Power of the top's workload, fed over the bank's M6 supply pins
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
