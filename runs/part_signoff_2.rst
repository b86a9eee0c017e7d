part_signoff_2: whole sign-off run of the rebuilt partition
===========================================================

``signoff run signoff/slp_part.toml`` on the layout of part_route_3 (chains
ending on a buffer, macros on the tracks), run alone at four cores in about 45
minutes. The report's check lines are in ``runs/excerpts/part_signoff_2.txt``.

====================  =================  =================
figure                part_signoff_1     part_signoff_2
====================  =================  =================
setup slack (worst)   -170 ps (shift)    +35.8 ps
hold slack (worst)    +0.46 ps           +5.0 ps
gatesim               stopped            pass
structure             65 unread inputs   pass (listed)
static drop VDD       1.67%              1.68%
control mutants       10 of 20           11 of 20
====================  =================  =================

Every check passes its items but the drop (1.68% against 0.6%, at clock leaf
buffers in the pin-edge third, where the reserved M6 band leaves no straps) and
the control mutants (11 of 20 against 14). The three checks that show FAIL did
so only because their pending rows had nothing left under them; the rows are
removed. The run was not recorded in runs/signoff.csv, since it is not a pass.
