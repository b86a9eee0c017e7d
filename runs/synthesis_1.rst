synthesis_1: first synthesis of both levels and the lane count
=============================================================

Both levels were synthesized at 941 ps with the SS Liberty of LVT and SLVT, 30 ps
of uncertainty and 5% derates; slack is synthesis's own layout estimate.

===================================  ======  =========  ========  ===========
run                                  cells   registers  area um2  setup slack
===================================  ======  =========  ========  ===========
slp_part, MAC_COUNT 4                16,906  3,900      3,471     -7 ps
slp_part, MAC_COUNT 3 (same loops)   14,579  3,288                0 ps
slp_part, project script, keep regs  17,009  3,902      3,471     met
slp_top, own logic, keep regs        13,772  4,786      2,257     met
===================================  ======  =========  ========  ===========

The partition's count is two thirds of the planned 25,000, but its cell area
(3,471 um2) matches the plan's estimate of about 3,500 um2: the multipliers map
to large full-adder cells. We keep MAC_COUNT at 4, the only count that divides a
phase's 32 products and matches the channel store's four elements a cycle. Three
lanes save 2,300 cells and give an interval of 176 cycles against 170.7.

We propose 17,000 cells as the partition's planned size and 14,000 for the top's
own logic; the locked ceilings (50,000 and 30,000) are unchanged. Nothing was
padded or cut.
