release_9: release 1.7 from a clean checkout
============================================

``make THREADS=8 SIGNOFF_FLAGS=--record signoff`` ran from a clean clone of
commit d3c0bfd with ``build/`` a link to an empty folder, from 10:55 to 12:08,
73 minutes, and ended with exit 0. Every layout stage and every sign-off run
took 8 threads. The top bench's twelve runs in another checkout shared the
machine for about a minute.

Both levels' final DEFs and GDS equal those of the working build bit for bit:
the partition's equal release 1.6's, and the top's equal the layout of
top_signoff_19 (``runs/reset_3.rst``). ``--record`` wrote the top's new
figures into ``runs/signoff.csv``; the partition's and the ECO's records did
not change.

===============  ============================================================  =======================
run              verdict                                                       excerpt
===============  ============================================================  =======================
part_signoff_16  SIGNOFF PASS, 28 passed                                       ``part_signoff_16.txt``
top_signoff_20   SIGNOFF PASS, 29 passed                                       ``top_signoff_20.txt``
eco_part_6       SIGNOFF PASS, 29 passed (frozen, equiv and goals among them)  ``eco_part_6.txt``
===============  ============================================================  =======================

After the whole runs make wrote the hand-off files (``make handoff-final``),
found both levels' pins as in ``doc/pins/`` and the top's 128 chains of 290 to
291 flops as in ``doc/pins/slp_top_chains.csv``, passed all 39 of the
project's own checks and cases, and passed the tree report (``top_tree: pass:
1.6 has 1022 hold buffers, at most 2669``; the label is release 1.6's, as the
release commit's Makefile gives it). The tree report and its picture in
``doc/`` are this build's files, written again with the label ``base``.

Figures of the top (top_signoff_20 and the own checks on its files): setup
+66.0 ps at SS, hold +7.14 ps at FF, flat +33.9 and +7.0 ps, 14,543 cells,
4,947.5 um2 of cells, 244.10 mW, SLVT 27.42%, static drop 1.47%, line and
branch coverage 99.8% and 98.0%, mutants 29 of 30 and 18 of 20 (survivors 15,
91 and 93, as in release 1.6). The skew of ``clk`` over all flops at SS is
44.8 ps (``make clock-trees`` on this build).

The top's metal-only ECO is not part of this build: its change has been in the
RTL since release 1.5.

Release runs
------------

After make, ``signoff run signoff/LEVEL.toml --release -j 8`` ran on the same
clone and build, one level at a time, from 12:09 to 12:52, with a run of
the CI script on another clean clone beside the partition's:

- slp_part: SIGNOFF PASS, 29 passed, the record check among them
  (``release_9_part.txt``);
- slp_top: SIGNOFF PASS, 30 passed, the record check among them
  (``release_9_top.txt``).
