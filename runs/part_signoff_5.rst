part_signoff_5: whole sign-off of the partition with the new bench checks
=========================================================================

``signoff run signoff/slp_part.toml -j 4`` on the partition of rebuild_2, with
the bench that restarts its monitors on a core reset pulse between clock edges,
runs 16 short core resets across the slot pair and checks a core reset with the
BIST run bit set, in 23.1 minutes. The check lines are in
``runs/excerpts/part_signoff_5.txt``.

The verdict is SIGNOFF OPEN: 26 checks pass, and the control mutants (11 of 20
against 14) and the record stay open under their pending rows. Setup +28.2 ps,
hold +3.7 ps, drop 0.49% on VDD and 0.46% on VSS, bench, coverage, gate-level
bench, equivalence, LVS, routing and the sampled DRC pass.
