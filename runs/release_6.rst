release_6: release 1.4 from clean checkouts
============================================

Each run below is ``make THREADS=8 SIGNOFF_FLAGS=--record signoff`` from a clean
clone with ``build/`` a link to an empty folder. Every layout stage and every
sign-off run took 8 threads.

First clean run: commit 532c137
-------------------------------

The layouts equal those of the working build at 8 threads bit for bit (both
final DEFs compared). The whole runs of the partition (part_signoff_11), the
top (top_signoff_13) and the partition's ECO (eco_part_2) are SIGNOFF PASS. The
top's ECO (eco_top_2) failed its goals, and make stopped there:

::

    FAIL  goals        48 of 51 items passed, 0 s
            fail setup_slack_capture_TT_ns/min: 0.19259 (at least 0.19319)
            fail setup_slack_func_TT_ns/min: 0.19259 (at least 0.19319)
            fail setup_slack_mbist_TT_ns/min: 0.19259 (at least 0.19319)

At TT the release's worst setup path runs from ``m_axis_tready`` to
``u_out_fifo.credit_return``. The ECO put ``credit_late`` ahead of
``credit_return``, so its spare flop took that path's D, 51 um from the path's
last buffer (``rebuffer9087``) where ``credit_return`` stands 47 um from it. The
path read 192.6 ps against 195.2 ps, beyond the 2 ps window.

A flop of cluster c02, 14 um east of ``credit_return``, was tried on the working
build (commit d64ce34, ``--only slack,goals``): that path then gained 3.7 ps at TT
and 6.0 ps at FF, and the worst setup at FF rose by 3.0 ps, out of the window on
the other side. A clean run of d64ce34 was started and stopped before its ECO
stage.

The change is now counted in the sequencer: ``credit_return`` keeps its D, its
cells and its wires, and a new register ``credit_late`` behind it (a flop and a
NOR of cluster c01) feeds the count through the inverter that fed it before
(``eco/slp_top.rtl.patch``, ``eco/slp_top.eco``). The bench's credit case gives
the same delays as before, 278 to 285 cycles. On the working build structure,
frozen, equiv and slack passed and every slack goal held (commit 892ad18).

Release run: commit 892ad18
---------------------------

``make signoff`` ran from 9:08 to 10:50, 102 minutes, and ended with exit 0.
Its layouts equal those of the first clean run bit for bit (final DEFs of both
levels compared), and so do the figures of the partition's and the top's runs.

==================  ==============================================================  =====================
run                 verdict                                                         excerpt
==================  ==============================================================  =====================
part_signoff_12     SIGNOFF PASS, 27 passed                                         ``part_signoff_12.txt``
top_signoff_14      SIGNOFF PASS, 28 passed                                         ``top_signoff_14.txt``
eco_part_3          SIGNOFF PASS, 28 passed (frozen, equiv and goals among them)    ``eco_part_3.txt``
eco_top_3           SIGNOFF PASS, 29 passed (frozen, equiv, levels and goals)       ``eco_top_3.txt``
==================  ==============================================================  =====================

The excerpts of the first clean run are ``part_signoff_11.txt``,
``top_signoff_13.txt``, ``eco_part_2.txt`` and ``eco_top_2.txt``. After the whole
runs make wrote the hand-off files (``make handoff-final``), found both levels'
pins as in ``doc/pins/`` (``scripts/pin_order.py --compare``), passed all 39 of
the project's own checks and cases, and passed the tree report (``top_tree: pass:
1.4 has 841 hold buffers, at most 2669``).

=======================================  ====================  ====================
figure                                   1.3                   1.4
=======================================  ====================  ====================
partition setup, hold                    +33.2, +3.6 ps        +35.3, +7.0 ps
partition power, static drop             29.66 mW, 0.536%      29.72 mW, 0.542%
top cells, own logic                     14,375                14,506
top setup, hold                          +11.1, +10.3 ps       +53.5, +8.6 ps
flat setup, hold (own check)             +9.8, +4.6 ps         +33.9, +7.0 ps
top hold buffers                         4,510                 841
top cell area                            5,239.5 um2           4,955.8 um2
top SLVT share                           28.1%                 27.95%
top power                                243.87 mW             244.24 mW
top static drop                          1.47%                 1.47%
skew of clk, all flops, SS               39.6 ps               40.4 ps
=======================================  ====================  ====================

Then, in the repository itself, where the locked files are at hand, with
``build/`` linked to this run's folder and ``runs/signoff.csv`` as the whole runs
recorded it, both levels ran with every check and the release bars:

::

    signoff run signoff/slp_part.toml --release -j 8 --out build/release/slp_part
    signoff run signoff/slp_top.toml --release -j 8 --out build/release/slp_top

::

    SIGNOFF PASS slp_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS slp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock item passed at both levels (3 of 3 items), and the record item found
every figure as the whole runs wrote it. The partition's run took 15 minutes and
the top's 32. The excerpts are ``runs/excerpts/release_6_part.txt`` and
``release_6_top.txt``.

The project's own checks, ``make tree-report`` and ``make clock-trees`` ran on
these files. A mistaken run of the project's checks against this build folder,
at 9:14, wrote ``build/checks`` before make reached it; the folder was removed
at once, and make's own run of the checks wrote it anew.
