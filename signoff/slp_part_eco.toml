# A metal-only ECO on the release's routed partition: the design file and the
# netlist are those of the patched copy under build/eco, the layout is that of the
# ECO stage, and the goals hold each slack within 2 ps of the release's run.
include = ["signoff/slp_part.limits.toml", "build/eco/slp_part/base_slack.toml"]
design = "build/eco/slp_part/design.json"

[files]
synth = "build/eco/slp_part/synth/synth.v"
def = "build/eco/slp_part/final.def"
gds = "build/eco/slp_part/slp_part.gds"

[frozen]
start = "build/route/slp_part/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]

# MACROS
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# POWER
# The workload run shifts the scan chains before its first reset, so its
# power counts from the function on.
[power]
workload = "test=workload"
from_ns = "function_ns"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/slp_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slp_part_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/slp_part_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/slp_part_mbist.sdc"]

# PORT BUDGETS
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_R"

# The top's share of each core period at the partition's edge, derived from the
# top's floorplan and spine in the timing notes.
[[timing.port]]
name = "rst_sync"
input_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "spine_*"
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "seq_*"
input_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "sym_*"
input_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "chan_*"
input_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "bist_*"
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# TEST
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched by the layout flow; the RTL ties the scan outputs low"

[[allow]]
what = "unread_input"
names = [
  "test_mode",
]
reason = "the partition has no reset synchronizer, and its clock gates take scan_en, so test_mode is kept only as a port of the plan"
