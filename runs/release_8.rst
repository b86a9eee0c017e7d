release_8: release 1.6 from a clean checkout
============================================

``make THREADS=8 SIGNOFF_FLAGS=--record signoff`` ran from a clean clone of
commit bd02eb9 with ``build/`` a link to an empty folder, from 06:45 to 07:46,
61 minutes, and ended with exit 0. Every layout stage and every sign-off run
took 8 threads.

Both levels' final DEFs and GDS equal those of the working build bit for bit:
the partition's equal release 1.5's, and the top's equal the layout of
top_signoff_17 (``runs/reset_2.rst``). ``--record`` wrote the top's new
figures into ``runs/signoff.csv``; the partition's and the ECO's records did
not change.

===============  ============================================================  =======================
run              verdict                                                       excerpt
===============  ============================================================  =======================
part_signoff_15  SIGNOFF PASS, 28 passed                                       ``part_signoff_15.txt``
top_signoff_18   SIGNOFF PASS, 29 passed                                       ``top_signoff_18.txt``
eco_part_5       SIGNOFF PASS, 29 passed (frozen, equiv and goals among them)  ``eco_part_5.txt``
===============  ============================================================  =======================

After the whole runs make wrote the hand-off files (``make handoff-final``),
found both levels' pins as in ``doc/pins/`` and the top's 128 chains of 290 to
291 flops as in ``doc/pins/slp_top_chains.csv``, passed all 39 of the
project's own checks and cases, and passed the tree report (``top_tree: pass:
1.6 has 893 hold buffers, at most 2669``). The tree report and its picture in
``doc/`` are this build's.

Figures of the top (top_signoff_18 and the own checks on its files): setup
+63.0 ps at SS, hold +4.98 ps at FF, flat +33.9 and +5.0 ps, 14,450 cells,
4,953.9 um2 of cells, 244.19 mW, SLVT 28.11%, static drop 1.47%, line and
branch coverage 99.8% and 98.0%, mutants 29 of 30 and 18 of 20. The skew of
``clk`` over all flops at SS is 43.8 ps (``make clock-trees``, run on the
working build's files, which equal these).

The top's metal-only ECO is not part of this build: its change has been in the
RTL since release 1.5.

Release runs
------------

After make, ``signoff run signoff/LEVEL.toml --release -j 8`` ran on the same
clone and build, one level at a time, from 08:16 to 08:55:

- slp_part: SIGNOFF PASS, 29 passed, the record check among them
  (``release_8_part.txt``);
- slp_top: SIGNOFF PASS, 30 passed, the record check among them
  (``release_8_top.txt``).
