part_signoff_4: whole sign-off of the partition after the assertion and TAP changes
==================================================================================

``signoff run signoff/slp_part.toml -j 4`` on the partition of rebuild_2
(netlist and layout as in part_signoff_3), after the partition's assertions
learned to wait for a held reset and the TAP to take its fail bits under the
synchronized done, in 22.6 minutes. The check lines are in
``runs/excerpts/part_signoff_4.txt``.

The verdict is SIGNOFF OPEN: 26 checks pass, and the control mutants (11 of 20
against 14) and the record stay open under their pending rows. Setup +28.2 ps,
hold +3.7 ps, drop 0.49% on VDD, as in part_signoff_3. The bench gained new
checks after this run, so the partition was run again (part_signoff_5).
