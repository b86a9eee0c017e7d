part_signoff_8 and top_signoff_9: whole runs of release 1.1 from a clean checkout
=================================================================================

``make THREADS=8 SIGNOFF_FLAGS=--record signoff`` ran once in a fresh clone of
commit a091b23 with an empty build folder and an empty home. It synthesized
both levels, laid them out to GDS with the spare cells, ran the sign-off
command on the partition and then on the top (``-j 8``, recording their
figures in ``runs/signoff.csv``), wrote the hand-off views, compared both
levels' pins with ``doc/pins/`` and ran the project's own checks. It ended with
exit 0 after 63 minutes (3,786 s). Excerpts: ``runs/excerpts/part_signoff_8.txt``
and ``runs/excerpts/top_signoff_9.txt``; spare reports:
``runs/excerpts/spares_part.txt`` and ``runs/excerpts/spares_top.txt``.

The clean build gave the same layouts as the working build: the final DEF and
GDS of each level have the same digests.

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
Both are compared in the release runs (``runs/release_3.rst``).

::

    slp_part: 1199 pins, edges, order and shapes as in doc/pins/slp_part_pins.csv
    slp_top: 448 pins, edges, order and shapes as in doc/pins/slp_top_pins.csv
    39 passed, 0 failed

=================================  ===============  ===============
figure                             release_2 (1.0)  1.1
=================================  ===============  ===============
partition setup / hold             +25.5 / +5.1 ps  +44.1 / +4.8 ps
partition drop VDD / VSS           0.596 / 0.557%   0.571 / 0.537%
partition power                    29.83 mW         29.71 mW
top setup / hold                   +39.8 / +6.6 ps  +1.6 / +0.5 ps
top drop VDD / VSS                 1.36 / 1.48%     1.36 / 1.47%
top power                          245.32 mW        244.26 mW
top cell area                      5,038.9 um2      5,298.2 um2
top wire length                    693,203 um       701,582 um
top DRC, sampled windows           0 markers        0 markers
mutants, partition / top           30, 17 / 29, 17  30, 17 / 29, 17
flat setup / hold (own check)      +24.4 / +5.0 ps  +1.5 / +0.6 ps
combined drop VDD / VSS            2.45 / 2.54%     2.41 / 2.51%
=================================  ===============  ===============

The top's worst setup path is in the output scaler
(``u_scaler.operand_gain[0][5]`` to ``u_scaler.partial[0][1][16]``, SS) and
its worst hold path runs from ``u_scaler.gain_held[39]`` to
``u_config.gains[43]`` at FF. Both margins are positive and thin. The top's
clock tree reaches its flops about 55 ps earlier than in 1.0 at SS (362.2 ps
mean, ``doc/reports/clock_trees.txt``), with 55.9 ps of skew over all flops
against 40.1 ps.
