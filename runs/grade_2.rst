grade_2: the 1.125 GHz grade laid out from release 1.5's RTL
==================================  ============================  ===================
figure                              top_1125_signoff_2 (1.4 RTL)  top_1125_signoff_4
==================================  ============================  ===================
top setup, hold                     +86.8, +2.4 ps                +64.8, +8.9 ps
flat setup (SS), hold (FF)          +30.5, +2.4 ps                +30.5, +7.7 ps
top cells, cell area                14,569, 5,006.2 um2           14,720, 5,053.5 um2
top power at TT                     258.90 mW                     259.02 mW
top SLVT share after the LVT swaps  29.73%                        29.80%
top hold buffers                    689                           867
skew of clk, all flops, SS          39.7 ps                       30.5 ps
==================================  ============================  ===================

The project's own checks pass on these files but one, the partition's
starting utilization (55.05%), which is listed in ``tb/pending`` as before. A
first pass of the checks ran without the grade's core period in the
environment, so the flat timing was read at 941.2 ps (+82.7 ps); it was
discarded and run again with ``CORE_PERIOD_PS=888.889``, as ``make GRADE=1125
signoff`` exports it. The grade's scan chain table was not written, and the
grade has not run from a clean checkout.
