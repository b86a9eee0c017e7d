grade_1: the 1.125 GHz grade from 1.4's settings
==================================================

The grade takes 1.4's RTL, floorplans, pins, grids, spares and flow, with a core
period of 888.889 ps. We synthesized and laid out both levels with 1.4's settings
first (``make GRADE=1125 THREADS=8``), read the worst paths by class at each
stage, and changed only what a report showed to fail. The class tables come from
``make path-classes-part`` and ``make path-classes-top``: worst setup slack at SS
in the flow's constraints, and the number of endpoints with less than 60 ps.

Synthesis
---------

================  ==================================  ==================================
level             1.4 at 941.2 ps                     grade at 888.9 ps
================  ==================================  ==================================
partition         17,149 cells, 3,502.4 um2, -16 ps   17,433 cells, 3,542.6 um2, 0 ps
top               14,514 cells, 2,388.9 um2, -38 ps   14,577 cells, 2,397.7 um2, -27 ps
================  ==================================  ==================================

The slack is synthesis's own estimate of the layout (its summary line). Both
levels closed in 1.4 from estimates like these, so no synthesis setting changed.

Partition, first layout
-----------------------

The grade's cells fill 66.7% of the partition's free area, and global placement
stopped at the base grade's density of 0.66 (GPL-0302). The grade places at 0.70.
Nothing else changed for this layout.

==============  =================  =================  =================
class           placement          clock tree         global route
==============  =================  =================  =================
ports           none under 60      +17.4 (21)         +36.4 (15)
projection      +3.5 (77)          +30.9 (64)         +25.4 (54)
MAC lanes       +5.7 (135)         +31.0 (125)        +29.7 (109)
update          +16.0 (5)          +35.6 (4)          +36.3 (3)
target          +51.7 (14)         +34.1 (68)         +47.1 (39)
channel reads   none under 60      none under 60      none under 60
queue reads     none under 60      none under 60      none under 60
macro inputs    none under 60      none under 60      none under 60
==============  =================  =================  =================

Placement is timed with ideal clocks. The ports class is ``rst_sync`` into the
pipeline valid registers, whose 600 ps input budget leaves 259 ps. The
projection's worst path is the phasor product into ``a_low``, and the lanes'
is the partial products into ``product_i``, as in 1.4.

Sign-off of that layout (part_1125_signoff_1) passed every timing item, with
+30.5 ps of setup and +7.7 ps of hold, but failed two checks:

::

    FAIL  clocks       16 of 20 items passed, 789 s
            fail slew/func/TT: 61.155 ps (at most 60), u_projection.phasor_2[13]$_DFF_P_/CLK; 1 of 4036 pins over
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for slp_part_1125: run once with --record, and commit it

The leaf ``clknet_leaf_68_clk`` drives 12 registers and the two clock pins of
``u_chan0``, which the clock tree stage hangs on the leaf of the nearest
register. The macro stands 17 um below the leaf's buffer and the far register
6 um above it, 22.4 um of wire in all. In the grade's denser placement that leaf
took the far register 1.2 ps past the limit.

Three ways to the same end were laid out, each from the same placement:

==========================  ===============================================  =========================
attempt                     what changed                                     route
==========================  ===============================================  =========================
macro clock buffers         each leaf's macro pins behind a BUFx12 of their  1 to 3 shorts at the spine
                            own (``macro_clock_buffer``)                     edge, not closed
BUFx16f leaves              the leaves that take macro pins sized up         1 short at the spine edge
                            (``macro_leaf_buffer``)                          after rerouting
SLVT leaf after routing     the layout of part_1125_signoff_1, then          as part_1125_signoff_1,
                            ``BUFx12_ASAP7_75t_SL`` on the leaves over       clean
                            57 ps (``clock_slew_aim``)
==========================  ===============================================  =========================

Both changes to the tree moved cells, and the new placements left shorts between
pin nets at the spine edge (``scan_in[0]`` against ``seq_radius`` and
``spine_e`` nets, on M3 and M5 within 0.4 um of the edge). The router did not
close them: its first call ran over 15 minutes at one or two markers, and
neither a time limit with rerouting of the marker nets (``route_time_limit``),
rerouting every pin net within 3 um (``reroute_reach``) nor three further calls
(``route_extra_calls``) cleared the last one. These options stay in the flow, off
in both grades.

The grade keeps the base grade's tree and routing, and the final stage swaps a
leaf buffer for its SLVT twin of the same size and pins where extraction at TT
reads a clock pin over 57 ps (``flow/common/clock_slew.tcl``). The wires stay as
routed. The swap of ``clkbuf_leaf_68_clk`` took its far register from 61.2 ps
to 57.2 ps in the same extraction.

The partition's second whole run, part_1125_signoff_2 on that layout, is
SIGNOFF PASS, with the grade's first figures recorded in ``runs/signoff.csv``.

Top
---

The top was laid out against part_1125_signoff_2's views with 1.4's settings.

==============  =================  =================  =================
class           placement          clock tree         global route
==============  =================  =================  =================
ports           -22.1 (3)          +44.3 (4)          none under 60
partition pins  +42.6 (3)          none under 60      none under 60
scaler          +44.3 (4)          none under 60      +56.8 (2)
mapper          +13.1 (19)         none under 60      none under 60
spine           none under 60      none under 60      none under 60
==============  =================  =================  =================

At placement the worst ends are ``rst_n`` into ``m_axis_tvalid`` and
``scan_en`` into the partitions, which only the layout's own constraints time
(test inputs left free, as in 1.4), and the mapper's ``write_beam`` fanout into
``sym_wdata``. Setup repair after the tree, aimed at 60 ps, lifted every class
above 38 ps, the worst being ``scan_en`` into ``u_cfg_port`` (flow constraints
only).

Sign-off of that layout (top_1125_signoff_1) is SIGNOFF PASS, with +86.8 ps of
setup and +2.4 ps of hold. The project's SLVT check failed on it:

::

    slp_top: 36276 cells (0 taps and fillers left out), LVT 23792, SLVT 12484; SLVT 34.41% (at most 32%)

Setup repair reaches its aim of 60 ps at the shorter period largely by SLVT
swaps, 6.5 points more than in 1.4 (27.95%). The top has 86.8 ps to spare, so
the grade's final stage gives 1,700 SLVT cells on the paths with the most slack
their LVT twins, of the same size and pins, until the share is 30%, while the
worst setup stays over 40 ps (``flow/common/vt_recover.tcl``). Its own
extraction read 80.1 ps of setup after the swaps. The wires stay as routed.

The whole run of the top after the swaps, top_1125_signoff_2, is SIGNOFF PASS:
setup +86.8 ps, hold +2.4 ps, power 258.90 mW at TT on the workload (258.93 before
the swaps). The project's own checks ran on the files of part_1125_signoff_2 and
top_1125_signoff_2 (``checks/run_all.py`` with ``checks/inputs_1125.toml``):

====================  =====================================================  ======
check                 result                                                 verdict
====================  =====================================================  ======
scan_shift            chains of 252 to 253 (partition), 290 to 291 (top)     pass
scan_capture          agrees with the RTL                                    pass
reset_unknowns        no unknown after reset                                 pass
mbist_march           done 3,340 cycles after Update-DR                      pass
flat_timing           setup +30.5 ps (SS), hold +2.4 ps (FF), every mode     pass
slvt_share            17.38% partition, 29.73% top                           pass
utilization           starting utilization 55.05% against 54% within 1       fail
channels, spine_hop   pass                                                   pass
ir_combined           2.49% VDD, 2.60% VSS at 1.25 times the grade's power   pass
spares                pass                                                   pass
====================  =====================================================  ======

Pins and pin order of both levels compare equal with 1.0's. The tree report
(``doc/reports/top_tree_1125.txt``, beside 1.4's clean build) counts 689 hold
buffers at the grade's top against 841, and the clock tree report
(``doc/reports/clock_trees_1125.txt``) reads 39.7 ps of skew of ``clk`` over all
flops at SS against 40.4 ps.

Not run: a clean build of the grade from an empty ``build/``, the base grade's
``make signoff`` on this commit, and the release runs of the four
configurations. The base grade's synthesis, placements and routed DEFs of both
levels were rebuilt at 8 threads with this flow and equal release 1.4's bit for
bit, so the base's sign-off runs were not repeated.
