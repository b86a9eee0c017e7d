part_route_1: clock tree, routing and finish of the partition
=============================================================

The partition was taken from placement to a filled, routed database by
``make cts-part route-part gds-part views-part`` of the late-stage include, with
the flow's constraint set ``constraints/slp_part.sdc`` and both the SS and FF
libraries loaded for every repair. The netlist was the layout's own synthesis of
the RTL (``build/slp_part/pnr/synth_private.v``), as in part_place_1.

First try (part_route_0)
------------------------

The first try started from the placed database of part_place_1. The clock tree,
the repairs and the global route passed, but the detailed route stopped before
its first iteration::

    [ERROR DRT-0073] No access point for u_queue.u_macro/rd_out[0] (fakeram7_256x32).
    491 pins have none ... 491 pins of blocks lie on no track of their layer

The floorplan places the three macros with ``place_macro -exact``, which leaves
them where the arithmetic puts them and off the M4 track grid. Every signal pin
of the macros is on M4 at the macro edge, so none can be reached. For this run
the floorplan, scan, power grid and placement stages were run again in our own
build folder from a copy of the floorplan script without ``-exact``. The
macros then moved by 30 to 46 nm in y onto the tracks (``u_queue`` to
y = 35.520 um, the channel stores to y = 49.536 um), and every later stage is the
committed one. The committed floorplan still has ``-exact``.

Clock tree
----------

The SRAM clock pins were taken off the clock net before the tree was built and
each one joined to the leaf net of the nearest register afterwards. The tree
came out at 179 to 190 ps of latency with 11 ps of skew.

Hold took 4,797 buffers on top of the 18,900 cells of the placement. Almost all
of them sit behind the spine and sequencer inputs: these arrive at the mean clock
arrival with no delay of their own at FF, and every input register that is
clocked later than the mean misses hold by up to 28 ps before repair::

    Startpoint: seq_radius[16] (input port clocked by clk)
    Endpoint: u_control.radius_q[16]$_DFF_P_
    Corner: ff
                             -27.57   slack (VIOLATED)

The default cap of a fifth of the cells stopped the first repair 16 ps short, so
the stage allows up to 35%. A partial sign-off run (timing and layout) then found
24 ports that met logic with no buffer between, so the stage now gives every port
that hold repair leaves bare a buffer of its own (204 of them here), and the
layout was built again with it.

Results
-------

=====================================  ============  ============
figure                                 part_route_0  part_route_1
=====================================  ============  ============
stage reached                          5_1_grt       final
setup WNS after the tree               0             0
hold WNS after the tree                +6.4 ps       +5.4 ps
global route overflow                  0             0
detailed route violations              not routed    0
setup WNS, extracted (SS, FF)          not routed    0
hold WNS, extracted (SS, FF)           not routed    +3.5 ps
cells (fillers aside)                  22,731        24,865
utilization                            not finished  68%
=====================================  ============  ============

From the logs of part_route_1::

    [INFO GRT-9011] Tightest area (75.2, 57.0) (77.5, 59.3) um: 85% of what detailed routing can fill
        Completing 100% with 0 violations.
    [INFO DRT-9903] check_drc: 0 violations.
    Design area 4424 um^2 68% utilization.

The whole chain from the placed database to GDS and views took under three
minutes at four threads. The extracted hold figure above is the router's own
with both corners in one session. Sign-off's figures are in part_signoff_1.
