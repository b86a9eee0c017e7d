part_signoff_9 and top_signoff_10: whole runs of release 1.2 from a clean checkout
==================================================================================

``make THREADS=8 SIGNOFF_FLAGS=--record signoff`` ran once in a fresh clone of
commit fdee70a with an empty build folder. It synthesized both levels, laid
them out to GDS, wrote the top's tree and hold-buffer report (``make
tree-report``), ran the sign-off command on the partition and then on the top
(``-j 8``, recording their figures in ``runs/signoff.csv``), wrote the
hand-off views, compared both levels' pins with ``doc/pins/`` and ran the
project's own checks. It ended with exit 0 after 58 minutes (3,459 s).
Excerpts: ``runs/excerpts/part_signoff_9.txt`` and
``runs/excerpts/top_signoff_10.txt``. ``make clock-trees`` and ``make pins``
ran afterwards on the same files; the chain table came out unchanged.

The partition's layout is that of 1.1 (the same placement, and the same
figures in ``runs/signoff.csv``); its views now carry the flops' mean clock
latency beside each timing model. The top's placement is that of 1.1 too (the
same database digest), and its clock tree and route stages follow
``runs/tree_1.rst``. The clean build gave trial W's top again: the same
partition alignment, 2,669 hold buffers and 4,986.2 um2 of cell area.

=========  ===================================================================
level      verdict
=========  ===================================================================
slp_part   SIGNOFF PASS: 27 checks pass; lock, frozen, antenna, rebuilt,
           levels, faults and record not applicable
slp_top    SIGNOFF PASS: 28 checks pass; lock, frozen, antenna, rebuilt,
           faults and record not applicable
=========  ===================================================================

::

    top_tree: pass: 1.2 has 2669 hold buffers, at most 3379
    slp_part: 1199 pins, edges, order and shapes as in doc/pins/slp_part_pins.csv
    slp_top: 448 pins, edges, order and shapes as in doc/pins/slp_top_pins.csv
    39 passed, 0 failed

=================================  ===============  ===============  ===============
figure                             release_2 (1.0)  1.1              1.2
=================================  ===============  ===============  ===============
partition setup / hold             +25.5 / +5.1 ps  +44.1 / +4.8 ps  +44.1 / +4.8 ps
partition drop VDD / VSS           0.596 / 0.557%   0.571 / 0.537%   0.571 / 0.537%
top setup, SS, all modes           +39.8 ps         +1.6 ps          +51.4 ps
top hold, SS / FF, all modes       +6.6 ps (all)    +0.5 ps (all)    +21.2 / +7.0 ps
top drop VDD / VSS                 1.36 / 1.48%     1.36 / 1.47%     1.36 / 1.47%
top power at TT, workload          245.32 mW        244.26 mW        244.16 mW
top cell area                      5,038.9 um2      5,298.2 um2      4,986.2 um2
top hold buffers                   3,379            5,059            2,669
top wire length                    693,203 um       701,582 um       693,375 um
clk skew, all flops, SS            44.1 ps          55.9 ps          36.6 ps
top DRC, sampled windows           0 markers        0 markers        0 markers
mutants, partition / top           30, 17 / 29, 17  30, 17 / 29, 17  30, 17 / 29, 17
flat setup / hold (own check)      +24.4 / +5.0 ps  +1.5 / +0.6 ps   +41.3 / +4.8 ps
combined drop VDD / VSS            2.45 / 2.54%     2.41 / 2.51%     2.41 / 2.51%
=================================  ===============  ===============  ===============

The hold-buffer counts are those of ``scripts/top_tree.py`` (instances named
``hold<N>``) on the clean builds of ``runs/tree_1.rst`` and on this one; the
skew is that of ``doc/reports/clock_trees.txt`` for each release.

The top's worst setup path runs from ``u_scaler.partial[0][2][0]`` to
``u_scaler.product[0][17]`` (SS, func and capture), and its worst hold path
from ``u_scaler.product[0][7]`` to the scan input of ``u_scaler.x_held[165]``
(FF, every mode). Hold at SS is +21.2 ps. The flat check's worst hold is +4.8
ps at FF, inside a partition, the same as 1.1's partition alone.

The clock tree of ``clk`` reaches all flops at 385.3 ps mean at SS with 36.6 ps
of skew; the top's own registers span 19.3 ps and the partitions' flops 36.6
ps (``doc/reports/clock_trees.txt``). Hold buffers by start and end group, the
partitions' clock pins and the scaler's paths are in
``doc/reports/top_tree.txt``, with the picture ``doc/images/top_tree.png``.
