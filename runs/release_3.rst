release_3: release runs of release 1.1
======================================

The release runs of both levels ran on commit eb6f982 in the project's own
checkout, reading the layouts and reports of the clean build of a091b23
(part_signoff_8 and top_signoff_9), one after the other:

::

    signoff run signoff/slp_part.toml --release -j 8 --out build/release/slp_part
    signoff run signoff/slp_top.toml --release -j 8 --out build/release/slp_top

Both are SIGNOFF PASS. The lock check compared the locked limits, and the
record check compared every figure with ``runs/signoff.csv`` as the clean build
recorded it. Excerpts: ``runs/excerpts/release_3_part.txt`` and
``runs/excerpts/release_3_top.txt``.

=========  =================================================================
level      verdict
=========  =================================================================
slp_part   SIGNOFF PASS: 29 checks pass; frozen, antenna, rebuilt, levels
           and faults not applicable
slp_top    SIGNOFF PASS: 30 checks pass; frozen, antenna, rebuilt and faults
           not applicable
=========  =================================================================

The commits between a091b23 and eb6f982 add run records, documents, the
excerpt script and the metal-only ECO stage with its make targets, sign-off
variants and cases. None of them is read by the build of either level, and the
final DEFs and GDS of the working build and of the clean build have the same
digests. The figures are those of ``runs/top_signoff_9.rst``.
