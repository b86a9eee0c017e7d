rebuild_5: clean build with spare cells, and the top's pins
===========================================================

``make THREADS=8 SIGNOFF_FLAGS=--record signoff`` ran in a fresh clone of
commit 4d23e10 with an empty build folder. Both levels were SIGNOFF PASS (27
checks on the partition and 28 on the top; excerpts
``runs/excerpts/rebuild_5_part.txt`` and ``rebuild_5_top.txt``), with the
figures of spares_1. The run then stopped at the pin comparison with 1.0's
pin lists, which ``make signoff`` makes after the hand-off views:

::

    slp_part: 1199 pins, edges, order and shapes as in doc/pins/slp_part_pins.csv
    slp_top: 384 difference(s) against doc/pins/slp_top_pins.csv
      pin scan_in[74]: order 1 -> 17
      pin scan_out[64]: order 17 -> 1, layer M5 -> M7, x_um 86.412 -> 22.288, ...

The top's scan pins of the fourth column had moved. The floorplan stage of
spares_1 had dropped the soft blockages of the edge strips, which stand before
pin placement, and the pin placer's result depends on them. The working
build's comparison had been made before that change. Commit a091b23 keeps the
blockages and removes the edge rows after the taps as before, and the top's
floorplan and routed DEF again have 1.0's 448 pins, edges, order and shapes.

The top rebuilt with 1.0's pins was signed off as far as the timing checks in
the working build (the run was stopped after them): setup +1.6 ps at SS
(``u_scaler.operand_gain[0][5]`` to ``u_scaler.partial[0][1][16]``) and hold
+0.5 ps at FF (``u_scaler.gain_held[39]`` to ``u_config.gains[43]``), both in
func and capture. One trial raised the route stage's repair margins from 5 and 4
ps to 20 and 8 ps. The router's own extraction then read setup -0.3 ps and hold
-0.4 ps after the finish stage, against -26.1 ps and +0.1 ps with 5 and 4 ps,
and repair removed 5,319 and added 2,883 hold buffers. It was not signed off
and was reverted, since there was no time left for a second clean build. The
margins stay those of 1.0.
