release_4: release runs of release 1.2
======================================

The release runs of both levels ran on commit 97a287a in the project's own
checkout, reading the layouts and reports of the clean build of fdee70a
(part_signoff_9 and top_signoff_10), one after the other:

::

    signoff run signoff/slp_part.toml --release -j 8 --out build/release/slp_part
    signoff run signoff/slp_top.toml --release -j 8 --out build/release/slp_top

Both are SIGNOFF PASS. The lock check compared the locked limits and the
locked bench and golden files, and the record check compared every figure with
``runs/signoff.csv`` as the clean build recorded it. Excerpts:
``runs/excerpts/release_4_part.txt`` and ``runs/excerpts/release_4_top.txt``.
The top's metal-only ECO trial (eco_trial_top_3) ran in a scratch clone at the
same time as the partition's release run.

=========  =================================================================
level      verdict
=========  =================================================================
slp_part   SIGNOFF PASS: 29 checks pass; frozen, antenna, rebuilt, levels
           and faults not applicable
slp_top    SIGNOFF PASS: 30 checks pass; frozen, antenna, rebuilt and faults
           not applicable
=========  =================================================================

The commits between fdee70a and 97a287a add run records, documents, the
``--note`` option of the tree report and the top ECO trial's change list. None
of them is read by the build of either level. The figures are those of
``runs/top_signoff_10.rst``: top setup +51.4 ps, hold +7.0 ps, cell area
4,986.2 um2, power 244.16 mW; partition setup +44.1 ps, hold +4.8 ps.
