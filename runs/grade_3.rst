grade_3: the 1.125 GHz grade laid out from release 1.6's RTL
============================================================

``make GRADE=1125`` ran the grade's stages at 8 threads in the working build
after the register port's replay of held writes (commit b34d9b5) and the bench
of commit bd02eb9. The grade's partition stages ran again because the
checkout was new. Their DEF and GDS equal the files that part_1125_signoff_3
signed off (the SHA-256 sums in its report), so that run stands for the
partition. The top was synthesized and laid out again.

The whole run of the top, top_1125_signoff_5, ran with ``--record`` and is
SIGNOFF PASS, 29 checks (excerpt ``top_1125_signoff_5.txt``). Sign-off's
mutant draw left survivors 15, 91 and 93, as in the base grade.

==================================  ============================  ===================
figure                              top_1125_signoff_4 (1.5 RTL)  top_1125_signoff_5
==================================  ============================  ===================
top setup, hold                     +64.8, +8.9 ps                +64.3, +6.1 ps
flat setup (SS), hold (FF)          +30.5, +7.7 ps                +30.5, +4.0 ps
top cells, cell area                14,720, 5,053.5 um2           14,482, 5,078.2 um2
top power at TT                     259.02 mW                     258.97 mW
top SLVT share                      29.80%                        29.76%
top hold buffers                    867                           1,310
skew of clk, all flops, SS          30.5 ps                       36.4 ps
combined drop at 1.25 times         2.49% VDD, 2.60% VSS          2.49% VDD, 2.60% VSS
==================================  ============================  ===================

After the run ``make GRADE=1125 handoff-final`` wrote the grade's views, both
levels' pins compared equal to ``doc/pins/``, and the project's own checks
passed 38 of 39. The one that fails is the partition's starting utilization
(55.05%), listed in ``tb/pending`` as before. The flat timing ran with
``CORE_PERIOD_PS=888.889``, as ``make GRADE=1125 signoff`` exports it. The tree
report (``doc/reports/top_tree_1125.txt``) passed with 1,310 hold buffers
against 2,669, and ``make GRADE=1125 clock-trees`` wrote
``doc/reports/clock_trees_1125.txt``. The top's 128 chains hold 290 to 291
flops. The grade's scan chain table was not written, and the grade has not
run from a clean checkout.
