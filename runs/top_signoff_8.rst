part_signoff_7 and top_signoff_8: whole runs from a clean checkout
===================================================================

``make THREADS=8 SIGNOFF_FLAGS=--record signoff`` ran once in a fresh clone of
commit e6b8c2c with an empty build folder. It synthesized both levels, laid
them out to GDS, ran the sign-off command on the partition and then on the top
(``-j 8``, recording their figures in ``runs/signoff.csv``), wrote the hand-off
views (``make handoff-final``) and ran the project's own checks. It ended with
exit 0 after 3,154 s. Excerpts: ``runs/excerpts/part_signoff_7.txt`` and
``runs/excerpts/top_signoff_8.txt``.

The clean build gave the same layouts as the working build of top_grid_3: the
final DEF of each level and the partition's GDS have the same digests.

=========  ===================================================================
level      verdict
=========  ===================================================================
slp_part   SIGNOFF PASS: 27 checks pass; lock, frozen, antenna, rebuilt,
           levels, faults and record not applicable
slp_top    SIGNOFF PASS: 28 checks pass; lock, frozen, antenna, rebuilt,
           faults and record not applicable
=========  ===================================================================

In the clean clone the lock check had nothing to compare, and with
``--record`` the record check writes the figures instead of comparing them.
Both are compared in the release runs (``runs/release_2.rst``). The excerpts
leave out the lock check's line.

::

    PASS  slack        96 of 96 items passed, 443 s
    PASS  ir           2 of 2 items passed, 621 s
        note: static, with ideal supplies: VDD at the 324 points of power.sources; VSS at the 324 points of power.sources
    PASS  drc          3 of 3 items passed, 1414 s
        note: the deck ran on 141 of the die's 703 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1514 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS slp_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

=================================  ===============  ===============
figure                             top_signoff_7    top_signoff_8
=================================  ===============  ===============
setup, all modes and corners       +63.7 ps         +39.8 ps
hold, all modes and corners        +6.1 ps          +6.6 ps
power at TT, workload              245.19 mW        245.32 mW
static drop VDD                    1.88% (fail)     1.36%
static drop VSS                    1.83% (fail)     1.48%
DRC, sampled windows               2 markers        0
mutants, all and control           29, 17           29, 17
cell area                          5,285.9 um2      5,038.9 um2
wire length                        703,771 um       693,203 um
=================================  ===============  ===============

The partition's figures are those of part_signoff_6: setup +25.5 ps, hold
+5.1 ps, 29.83 mW, drop 0.596% on VDD and 0.557% on VSS, 30 and 17 mutants.

Own checks
----------

``checks/run_all.py`` ran on the final files of both runs: all ten checks
pass, and all 25 cases give their expected verdicts (35 passed, 0 failed).

==============  ==========================================================
check           result
==============  ==========================================================
scan_shift      pass, 128 chains of 282 or 283 flops (36,138)
scan_capture    pass, 46 patterns, 1,645,224 captured bits compared with the
                RTL and 17,124 left out as unknown; the scaler's capture gate
                stuck at 0 changes 1,344 bits in 834 flops and 11 patterns,
                and the partition's context gate stuck at 0 is seen in its case
reset_unknowns  pass, every control output known from 200 ns on
mbist_march     pass, done first read 3,340 cycles after Update-DR
flat_timing     pass, setup +24.4 ps, hold +5.0 ps, no net without parasitics
slvt_share      pass, 9.49% of the partition's cells and 23.85% of the top's
utilization     pass, 53.95%
channels        pass, 8.208 and 8.640 um
spine_hop       pass, 3 cycles
ir_combined     pass, 1.25 x (0.5960 + 1.3614)% = 2.45% on VDD and
                1.25 x (0.5571 + 1.4786)% = 2.54% on VSS, against 3%
==============  ==========================================================

No automatic pattern generation was run, and no fault coverage is claimed for
the scan tests.
