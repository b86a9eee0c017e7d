include = ["signoff/slp_top.limits.toml", "signoff/slp_top_power.toml"]
design = "design.json"

[files]
synth = "build/slp_top/synth.v"
def = "build/route/slp_top/final.def"
gds = "build/route/slp_top/slp_top.gds"

# MACROS
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "slp_part"
lef = "build/handoff/slp_part.lef"
gds = "build/route/slp_part/slp_part.gds"
lib = { slow = "build/handoff/slp_part_SS.lib", typical = "build/handoff/slp_part_TT.lib", fast = "build/handoff/slp_part_FF.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/slp_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slp_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/slp_top_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/slp_top_mbist.sdc"]

# PORT BUDGETS BEYOND THE LOCKED LIMITS
# Clocks, resets and test inputs are driven like every other input.
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "cfg_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "tck"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "cfg_rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "trst_n"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 10.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["func", "capture", "mbist"]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Shift runs every tree at 10 ns, and the functional ports keep their budgets,
# but for the TAP, whose 10 ns does not fit that period.
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_req"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "cfg_we"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "cfg_addr*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "cfg_wdata*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "cfg_ack"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 5

[[timing.port]]
name = "cfg_rdata*"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 5

[[timing.port]]
name = "tms"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "tdi"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "trst_n"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "tdo"
modes = ["shift"]
output_ns = [0.0, 5.0]
load_ff = 5

# TEST
[[inserted]]
hold = { scan_en = 0, "u_part*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched by the layout flow, the RTL ties the scan outputs low, and a partition reads scan_in only while scan_en is high"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches where a chain crosses clock trees or enters a partition"

# RESET RELEASES
# test_mode bypasses the synchronizers of rst_n and cfg_rst_n, so that the
# tester drives the resets from their pins in shift and capture.
[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds the resets steady around each capture"

# The register port closes its take from the raw reset's assertion, so that a
# request raised in a reset is never taken. This entry comes first, so that it
# takes that one crossing.
[[crossing]]
scheme = "other"
from = ["cfg_rst_n"]
to = ["u_cfg_port.request*"]
modes = ["func", "mbist"]
reason = "the raw register-port reset closes the take of a new request from its assertion; a take that the assertion cuts at the edge is a request cut by the reset, the request register's address and data load without it, and the register resolves within the cfg_clk period before this half reads it again"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "cfg_rst_n"]
modes = ["func", "mbist"]
reason = "core and register-port resets enter two flops of their own clock as data, so they assert and release on its edges"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n resets the TAP directly in assertion and release; the release is timed by recovery and removal against tck"

# REGISTER PORT HANDSHAKE
# Registers are named with a trailing * because the netlist adds the kind of
# flop to each name.
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request*", "u_config.core_ack*"]
reason = "request into the core and acknowledge back to the register port, each through two flops that neither reset clears, so that each side sees the other's handshake through its own reset"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.core_we*", "u_cfg_port.core_addr*", "u_cfg_port.core_wdata*", "u_config.core_rdata*"]
reason = "address and data load only while no request is held and the synchronized acknowledge is low, so they stand still from the take until the acknowledge has fallen, and the core reads them only under the synchronized request, or in its first cycle after a core reset that kept its acknowledge of that request, while the acknowledge is still high; after a cfg_clk reset cuts a request they stand still for at least one cfg_clk period, over seven clk cycles, in which the core sees the request two cycles longer and finishes reading them; the read data load before the core raises its acknowledge and stay while it is high, which a core reset does not lower while the request is held, and the register port takes them only at the synchronized acknowledge's rise"

# TAP AND MEMORY BIST
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_run*", "u_mbist.done*"]
reason = "BIST run bit into the core and done back to the TAP, each through two flops"

# SCAN CHAINS INTO THE PARTITIONS
# A chain whose top segment ends on the TAP's or the register port's tree enters
# a partition through that tree's lockup latch.
[[crossing]]
scheme = "other"
from = ["lockup_*_end"]
to = ["u_part*.scan_in"]
modes = ["func", "capture", "mbist"]
reason = "a partition reads scan_in only while scan_en is high, in shift, where the three trees run one waveform and the lockup latch holds the crossing"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail*"]
reason = "fail bits change only on the clk edge where done rises, at a run's end, and neither a run's start nor a core reset clears them; the TAP reads them only under its synchronized done, which falls two tck edges after done does and cannot rise again before a whole run of over 3,200 clk cycles has passed"
