# The partition at the 1125 MHz grade: the base grade's configuration, with the
# grade's limits, design JSON, build folder and core period.
include = "signoff/slp_part_1125.limits.toml"
design = "build/g1125/designs/slp_part.json"

[files]
synth = "build/g1125/slp_part/synth.v"
def = "build/g1125/route/slp_part/final.def"
gds = "build/g1125/route/slp_part/slp_part.gds"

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
vars = { CORE_PERIOD_PS = "888.889" }

[[mode]]
name = "shift"
sdc = ["constraints/slp_part_shift.sdc"]
vars = { CORE_PERIOD_PS = "888.889" }

[[mode]]
name = "capture"
sdc = ["constraints/slp_part_capture.sdc"]
vars = { CORE_PERIOD_PS = "888.889" }

[[mode]]
name = "mbist"
sdc = ["constraints/slp_part_mbist.sdc"]
vars = { CORE_PERIOD_PS = "888.889" }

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
