# Top slp_top at the 1125 MHz grade, with the eight partitions of that grade as hardened blocks
kind = "block"
kit = "asap7"
cells = 28000                     # ceiling: twice the planned 14,000 of the top's own logic (from 15,000 after the first synthesis)

[limits]
ir_drop_pct = 1.8                 # the top's share of 3% at 1.25 times full load (2.4% at full load, 0.6% in a partition)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist"]
period_ns = 0.888889              # 1.125 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func", "capture", "mbist"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "tck"
modes = ["func", "capture", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "tck"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# SYMBOL STREAM
[[timing.port]]
name = "s_axis_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# OUTPUT STREAM
[[timing.port]]
name = "m_axis_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# REGISTER PORT
[[timing.port]]
name = "cfg_req"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_we"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_addr*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_wdata*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_ack"
modes = ["func", "capture", "mbist"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_rdata*"
modes = ["func", "capture", "mbist"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# TAP
[[timing.port]]
name = "tms"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 10.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "tdi"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 10.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "tdo"
modes = ["func", "capture", "mbist"]
output_ns = [0.0, 10.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# SCAN
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_interval_cycles"  # FIGURE interval_cycles of the workload run
max = 128

[[goal]]
figure = "bench_max_latency_cycles"  # FIGURE latency_cycles, longest over the runs
max = 320

# OUTLINE
[[goal]]
figure = "die_area_um2"           # 369.90 x 184.95 um, from the partitions at 54% starting utilization
max = 68413
