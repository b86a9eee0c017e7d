release_5: release runs of 1.3
==============================

In the build folder of part_signoff_10 and top_signoff_12 (a clean clone, first
at commit e10f0f3 and then at 2bc597e), each level was run once more with every
check and the release bars, one after the other:

::

    signoff run signoff/slp_part.toml --release -j 6 --out build/release/slp_part
    signoff run signoff/slp_top.toml --release -j 6 --out build/release/slp_top

::

    SIGNOFF PASS slp_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS slp_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The partition's run took 16 minutes and the top's 38.

Both runs compared their figures with ``runs/signoff.csv`` as written by the
whole runs. The lock item has nothing to compare in a clone without the locked
files; ``signoff lock`` passes in the repository. The top's release run started
before the end of top_signoff_12, whose ``--record`` it compared with at its end.
The excerpts are ``runs/excerpts/release_5_part.txt`` and ``release_5_top.txt``.
