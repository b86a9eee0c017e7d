top_route_1: clock tree and routing of the top
==============================================

The top was taken from placement through the clock tree, routing and finish by
``make cts-top route-top gds-top`` of the late-stage include, against the
partition's views from part_route_2 (``build/handoff``). The top's placement was
made by the committed floorplan, grid, scan and placement stages in our own build
folder, with those views, because the top of top_place_1 was placed against the
partition's early abstract. That abstract comes from the placed block and leaves
M2 to M5 open over the partitions, where the routed block has its wires. The
netlist was ``build/slp_top/synth.v``, made again by the project's synthesis
target from the current RTL.

Routing resources
-----------------

Over a routed partition the top can use only M7 and the reserved third of M6, so
the spine's horizontal wires crowd into the band and the thirds. With the stock
cut of a quarter on every layer, the first global route left 12,360 tracks of
overflow, and the route after the repairs stopped::

    [ERROR GRT-0232] Routing congestion too high.

Cuts of 0.3 on M2 and 0.15 above (top_route_0 below) brought the overflow down to
787 tracks with 2.8% of the die over 100%, and the detailed router ran. One call
stops after a few rounds. A second call from the same wires brought the markers
from 423 to 36, so the stage calls the router again while the count falls.

=====================================  ============  ============  ============
figure                                 top_route_0   trial         top_route_1
=====================================  ============  ============  ============
layer cuts (M2, others)                0.45, 0.25    0.3, 0.15     0.3, 0.15
partition views                        part_route_1  part_route_1  part_route_2
overflow after the first route         12,360        787           54
detailed route, markers left           not routed    423, then 36  960, then 245
hold WNS, router's timing              -4.4 ps       +3.3 ps       +5.2 ps
=====================================  ============  ============  ============

In top_route_1 the second call brought 960 markers to 245 and the third gained
nothing. Most of them are shorts and end-of-line spacing on M7, M6 and V6 over
the partitions near the band::

    [WARNING DRT-9910] 245 violations are left after 7 rounds; this call does not close the route.
    [INFO DRT-9984] Why: violations at obstructions, pins or supply wires do not move.
    Cure: fewer wires over blocks ...

A further trial took the wires off the 200 nets named by the markers and routed
them again. The count swung between 83 and 336 and did not close. The top is
therefore not clean: routing and DRC of its sign-off fail on these markers.

Clock tree
----------

``clk`` reaches the top's registers and the partitions' clock pins at 218 to
452 ps, as the tree waits for the partitions' own insertion delay of about
185 ps. ``cfg_clk`` and ``tck`` got trees of their own (124 to 136 ps and 110 to
116 ps), so no root buffer had to be added. Hold took 1,805 cells at the tree and
18 ports got a buffer.

Timing in the layout set
------------------------

The layout set used here still timed ``test_mode`` as a free input, and the reset
gating of the register port's outputs made paths from ``test_mode`` to
``cfg_ack`` and ``cfg_rdata`` that no sign-off mode has. They read -3.9 ns and
hide the rest of the setup figures in the stage's reports, so the route gate
judges register endpoints only. The constraints now hold ``test_mode`` at 0 in
that set. Sign-off timing of the top is in top_signoff_1.
