# Cache bank sign-off, revision B (ECO on the routed revision A database)
include = "signoff/dpc_bank.limits.toml"
name = "dpc_bank-revb"
design = "designs/dpc_bank_revb.json"

[files]
synth = "build/eco/dpc_bank/synth.v"
def = "build/eco/dpc_bank/final.def"
gds = "build/eco/dpc_bank/final.gds"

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
model = ["build/eco/source/models/fakeram_32x46.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/source/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/source/models/fakeregfile_64x64.sv"]

# Memory of the walker, which the top's testbench simulates around the bank
[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/source/models/fakeregfile_128x64.sv"]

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

# The change is an ECO: outline, pins, clock tree and placement of the released bank stay.
# The new register joins an existing clock leaf; the three removed gates are revision A's compare error
# flags, which the patch replaces (names from build/eco/dpc_bank/reports/eco_cells.txt of this build).
[frozen]
start = "build/eco/start/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_request/held$_SDFF_PP0_", "_24376_", "_25100_", "_25104_"]
reason = "revision B adds one register on an existing clock leaf and replaces three gates of revision A's compare error flags"

# At most 200 cells a bank added or moved
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 200
