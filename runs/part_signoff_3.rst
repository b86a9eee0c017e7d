part_signoff_3: whole sign-off of the partition on the dense M5 grid
====================================================================

``signoff run signoff/slp_part.toml -j 4`` on the layout of rebuild_2 (the
grid of part_route_4, built again from the committed scripts), in 22.6
minutes. The check lines are in ``runs/excerpts/part_signoff_3.txt``.

====================  =================  =================
figure                part_signoff_2     part_signoff_3
====================  =================  =================
setup slack (worst)   +35.8 ps           +28.2 ps
hold slack (worst)    +5.0 ps            +3.7 ps
static drop VDD       1.68%              0.49%
static drop VSS       1.62%              0.46%
control mutants       11 of 20           11 of 20
cell area             3,595 um2          3,550 um2
====================  =================  =================

Every check passes but the control mutants (11 of 20 against 14), which stay
open, and the record, which only a passing run fills. The drop check showed
FAIL only because its pending row had nothing left under it; the row is
removed. The drop is judged with ideal supplies at the partition's M6 pins, and
the top's share is judged at the top.
