# Top-level sign-off
include = "signoff/boreray_dpc.limits.toml"
design = "designs/boreray_dpc.json"
patience = 2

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

# Reserved and undecoded bits
[[allow]]
what = "unread_input"
names = ["fill_rsp_id[4]"]
reason = "bit 4 of the fill identifier is reserved: requests send 0 and returns ignore it"

[[allow]]
what = "constant_output"
names = ["fill_req_id[4]"]
reason = "bit 4 of the fill identifier is reserved and always sent as 0"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "the registers are whole 32-bit words, so the byte offset inside a word is not decoded"

[[allow]]
what = "unread_input"
names = ["axi_wdata[3]", "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "every writable field lies in byte 0 (CTRL bits 1:0, ERR_INJECT bits 2:0 and 5:4), so the other data bits and their strobes have nothing to write"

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
