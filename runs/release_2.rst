release_2: release runs of both levels
======================================

``signoff run signoff/slp_part.toml --release -j 8 --out build/release/slp_part``
and then ``signoff run signoff/slp_top.toml --release -j 8 --out
build/release/slp_top``, at commit 74708b6, on the build that ``make signoff``
made from a clean checkout of e6b8c2c for part_signoff_7 and top_signoff_8
(the commits from e6b8c2c to 74708b6 add run records and documents only). While the top's release ran, ``make
ci`` passed on a clean clone of 74708b6 with an empty home folder (8 passed, 0
failed, 754 s). Excerpts: ``runs/excerpts/release_2_part.txt`` and
``runs/excerpts/release_2_top.txt``.

=========  ===========================================================  =========
level      verdict                                                      minutes
=========  ===========================================================  =========
slp_part   SIGNOFF PASS: 29 checks pass, lock compared, record          14
           compared (15 of 15)
slp_top    SIGNOFF PASS: 30 checks pass, lock compared, record          26
           compared (18 of 18)
=========  ===========================================================  =========

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        96 of 96 items passed, 376 s
    PASS  ir           2 of 2 items passed, 737 s
    PASS  drc          3 of 3 items passed, 1490 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS slp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Nothing stands in ``signoff/pending``, so no item was open. The figures are those
of the whole runs: top setup +39.8 ps and hold +6.6 ps, drop 1.36% on VDD and
1.48% on VSS at 245.32 mW; partition setup +25.5 ps and hold +5.1 ps, drop
0.596% at 29.83 mW. Release 1.0 is therefore made at commit 74708b6.

The hand-off files of both levels in ``build/handoff/`` are those that ``make
handoff-final`` wrote after the whole runs, from the files that these release
runs read. The DRC figure is that of the check's sampled windows (141 of 703);
a second draw of the same layout (top_grid_3) was clean as well.
