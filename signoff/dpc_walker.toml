# Walker and launch gate sign-off
include = "signoff/dpc_walker.limits.toml"
design = "designs/dpc_walker.json"

[files]
synth = "build/dpc_walker/synth.v"
def = "build/dpc_walker/final.def"
gds = "build/dpc_walker/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dpc_walker.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpc_walker.shift.sdc"]

# Port budgets of the top's side: 35% of the period ahead of an input, 45% ahead of the reset, which fans
# out over the top, and 60% ahead of the table read responses and behind every output. The launch ports run
# straight to the top's west pins, so they take the top's own budget and 30 ps of wire.
[[timing.port]]
name = ["launch_req_*"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = ["launch_grant_*"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]

[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.409]

[[timing.port]]
name = ["resp_valid", "resp_data*", "resp_mask*", "resp_meta*", "resp_err"]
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

# Register files, with the project's own models
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# Memories of the banks, which the top's testbench simulates around the walker
[[macro]]
name = "fakeram_32x46"
model = ["models/fakeram_32x46.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# Unread inputs
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "every level keeps the same test ports, and scan in this partition needs scan_en alone, so test_mode has no load here"

[[allow]]
what = "unread_input"
names = ["resp_data[56]", "resp_data[57]", "resp_data[58]", "resp_data[59]", "resp_data[60]", "resp_data[61]", "resp_data[62]", "resp_data[63]", "resp_data[120]", "resp_data[121]", "resp_data[122]", "resp_data[123]", "resp_data[124]", "resp_data[125]", "resp_data[126]", "resp_data[127]", "resp_data[184]", "resp_data[185]", "resp_data[186]", "resp_data[187]", "resp_data[188]", "resp_data[189]", "resp_data[190]", "resp_data[191]", "resp_data[248]", "resp_data[249]", "resp_data[250]", "resp_data[251]", "resp_data[252]", "resp_data[253]", "resp_data[254]", "resp_data[255]"]
reason = "bits 63:56 of every bind-table entry are ignored"

[[allow]]
what = "unread_input"
names = ["resp_mask"]
reason = "a table read always takes all eight dwords of its half, so the mask is always full"

[[allow]]
what = "unread_input"
names = ["resp_meta[7]", "resp_meta[8]", "resp_meta[9]", "resp_meta[10]", "resp_meta[11]", "resp_meta[12]", "resp_meta[13]", "resp_meta[14]"]
reason = "a table read carries its slot and last entry in meta[6:0], and the walker sends the upper bits as zero"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after the first global placement"

# Power of the top's workload, fed over the walker's M5 supply pins
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
