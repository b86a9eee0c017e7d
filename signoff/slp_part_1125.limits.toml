# Partition slp_part at the 1125 MHz grade, placed eight times in slp_top of that grade
kind = "block"
kit = "asap7"
cells = 34000                     # ceiling: twice the planned 17,000 (from 25,000 after the first synthesis)

[limits]
ir_drop_pct = 0.6                 # the partition's share of 3% at 1.25 times full load (2.4% at full load, 1.8% at the top)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram7_256x32 = 1.2             # symbol queue
fakeregfile_64x64 = 1.14          # channel store: 0.5 mW for a 64x28, scaled by word width

# CORE CLOCK
[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist"]
period_ns = 0.888889              # 1.125 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# OUTLINE
[[goal]]
figure = "die_area_um2"           # 85.104 x 78.030 um at 54% starting utilization
max = 6641
