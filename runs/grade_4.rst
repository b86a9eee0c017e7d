grade_4: the 1.125 GHz grade laid out from release 1.7's RTL
============================================================

``make GRADE=1125`` ran the grade's stages at 8 threads in the working build
after the due column copy (commit da1ed0d). The grade's partition stages ran
again because the checkout was new. Their DEF equals the one that
part_1125_signoff_3 signed off, so that run stands for the partition. The top
was synthesized and laid out again.

The first whole run of the top, top_1125_signoff_6, ran without ``--record``,
before the bench's second CHANNEL sweep (commit 414a988), and its mutant draw
left survivor 101 as top_signoff_19's did. It failed two checks (excerpt
``top_1125_signoff_6.txt``):

- electrical: ``port_buffers: 1 ports meet logic with no buffer or pad
  between: scan_in[80]``. The clock tree stage had given the port a buffer,
  and setup repair on global routes took it out, so the port drove the SI pin
  of ``u_cfg_port.core_wdata[25]`` straight;
- record: the new layout's figures differ from the recorded ones, as expected
  without ``--record``.

The route stage now gives a buffer again to every switching port that repair
left without one of its own, in the same way as the clock tree stage (commit
0326084). It added one buffer to the grade's top. The base grade's route
stage added none, and its DEF came out equal. ``signoff run --only
electrical`` then passed on the grade's new layout, and the whole run
top_1125_signoff_7, with ``--record`` and the bench of commit 414a988, is
SIGNOFF PASS, 29 checks (excerpt ``top_1125_signoff_7.txt``). Sign-off's
mutant draw left survivors 15, 91 and 93, as in the base grade.

==================================  ============================  ===================
figure                              top_1125_signoff_5 (1.6 RTL)  top_1125_signoff_7
==================================  ============================  ===================
top setup, hold                     +64.3, +6.1 ps                +89.8, +9.7 ps
flat setup (SS), hold (FF)          +30.5, +4.0 ps                +30.5, +7.7 ps
top cells, cell area                14,482, 5,078.2 um2           14,516, 4,995.0 um2
top power at TT                     258.97 mW                     258.97 mW
top SLVT share                      29.76%                        29.86%
top hold buffers                    1,310                         1,009
skew of clk, all flops, SS          36.4 ps                       41.6 ps
combined drop at 1.25 times         2.49% VDD, 2.60% VSS          2.49% VDD, 2.60% VSS
==================================  ============================  ===================

After the run ``make GRADE=1125 handoff-final`` wrote the grade's views, both
levels' pins compared equal to ``doc/pins/``, and the project's own checks
passed 38 of 39. The one that fails is the partition's starting utilization
(55.05%), listed in ``tb/pending`` as before. The tree report
(``doc/reports/top_tree_1125.txt``) passed with 1,009 hold buffers against
2,669, and ``make GRADE=1125 clock-trees`` wrote
``doc/reports/clock_trees_1125.txt``. The top's 128 chains hold 290 to 291
flops. The grade's scan chain table was not written, and the grade has not
run from a clean checkout.
