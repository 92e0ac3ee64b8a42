# Top-level sign-off
include = "signoff/boreray_dpc.limits.toml"
design = "designs/boreray_dpc.json"
patience = 2

# The control clock is divided from the core clock, so transfers between them are timed as synchronous
related_clocks = [["core_clk", "ctrl_clk"]]

[files]
synth = "build/boreray_dpc/synth.v"
def = "build/boreray_dpc/final.def"
gds = "build/boreray_dpc/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/boreray_dpc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/boreray_dpc.shift.sdc"]

# The scan ports carry nothing in the functional mode, where the constraints time them at a fifth of the core period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.18]
output_ns = [0.0, 0.18]

# Memories inside the partitions, with the project's own models
[[macro]]
name = "fakeram_32x46"
model = ["models/fakeram_32x46.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# Hardened partitions
[[macro]]
name = "dpc_bank"
lef = "build/dpc_bank/views/dpc_bank.lef"
gds = "build/dpc_bank/final.gds"
lib = { slow = "build/dpc_bank/views/dpc_bank_ss.lib", typical = "build/dpc_bank/views/dpc_bank_tt.lib", fast = "build/dpc_bank/views/dpc_bank_ff.lib" }

[[macro]]
name = "dpc_walker"
lef = "build/dpc_walker/views/dpc_walker.lef"
gds = "build/dpc_walker/final.gds"
lib = { slow = "build/dpc_walker/views/dpc_walker_ss.lib", typical = "build/dpc_walker/views/dpc_walker_tt.lib", fast = "build/dpc_walker/views/dpc_walker_ff.lib" }

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset, taken through the two flops of u_core_reset_sync"

[[crossing]]
scheme = "reset"
from = ["ctrl_rst_n"]
modes = ["func"]
reason = "asynchronous control reset, taken through the two flops of u_ctrl_reset_sync"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ctrl_rst_n"]
modes = ["shift"]
reason = "both synchronizers shift on scan_clk like every other flop, so the resets reach them as in the functional mode"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["fill_rsp_id[4]"]
reason = "bit 4 of the fill identifier is reserved: requests send 0 and returns ignore it"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after the first global placement"

# Power of the workload, fed over the top's M7 straps, which are its supply pins
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
