release_7: release 1.5 from a clean checkout
============================================

``make THREADS=8 SIGNOFF_FLAGS=--record signoff`` ran from a clean clone of
commit 6e16659 with ``build/`` a link to an empty folder, from 02:01 to 03:12,
71 minutes, and ended with exit 0. Every layout stage and every sign-off run
took 8 threads.

Both levels' final DEFs and GDS equal those of the working build bit for bit,
and the figures of the whole runs equal those of part_signoff_13 and
top_signoff_15 but for the bench's simulation time. The records that
``--record`` wrote equal the committed ``runs/signoff.csv``.

===============  ============================================================  =======================
run              verdict                                                       excerpt
===============  ============================================================  =======================
part_signoff_14  SIGNOFF PASS, 28 passed                                       ``part_signoff_14.txt``
top_signoff_16   SIGNOFF PASS, 29 passed                                       ``top_signoff_16.txt``
eco_part_4       SIGNOFF PASS, 29 passed (frozen, equiv and goals among them)  ``eco_part_4.txt``
===============  ============================================================  =======================

After the whole runs make wrote the hand-off files (``make handoff-final``),
found both levels' pins as in ``doc/pins/`` and the top's 128 chains of 290 to
291 flops as in ``doc/pins/slp_top_chains.csv``, passed all 39 of the
project's own checks and cases, and passed the tree report (``top_tree: pass:
1.5 has 793 hold buffers, at most 2669``). The tree report's table ordered two
groups of 13 hold buffers the other way round than in the working build, since
equal counts kept the order in which they were found; ``scripts/top_tree.py``
now breaks such ties by name.

The top's metal-only ECO is not part of this build: its change is in the RTL.

Release runs
------------

After make, ``signoff run signoff/LEVEL.toml --release -j 8`` ran on the same
clone and build, one level at a time:

- slp_part: SIGNOFF PASS, 29 passed, the record check among them
  (``release_7_part.txt``);
- slp_top: SIGNOFF PASS, 30 passed, the record check among them
  (``release_7_top.txt``).
