top_place_1: first placement of the top
=======================================

The top was placed from a netlist of the RTL at commit b0b7904, synthesized with
``slp_part`` as a black box into the layout's own build folder, against the
views of run part_place_1. The constraint set was ``constraints/slp_top.sdc`` in
its layout mode, at the slow corner with ideal clocks.

In the first try (top_place_0) ``scan_en`` and ``test_mode`` entered at the west
end of the band, and ``scan_en`` missed its 200 ps input budget into the
east-most partitions. Both pins were moved to the mouth of the channel between
u_part5 and u_part6, in the middle of the south edge.

=====================================  ===========  ===========
figure                                 top_place_0  top_place_1
=====================================  ===========  ===========
setup WNS                              -85.4 ps     -85.2 ps
``scan_en`` into ``u_part3``           -25.3 ps     +18.2 ps
worst register endpoint                +13.3 ps     -2.3 ps
hold WNS (ideal clocks)                +25.0 ps     +20.3 ps
tracks over 115% in the trial route    433          575
=====================================  ===========  ===========

The remaining misses all end at ``scan_out``::

    Startpoint: u_part7 (falling edge-triggered flip-flop clocked by clk)
    Endpoint: scan_out[127] (output port clocked by clk)
    -85.36   slack (VIOLATED)

Each leaves a partition's exit lockup latch on the falling edge and crosses the
partition to its die edge, against a 200 ps budget at the core clock. In the
shift mode these paths have 10 ns, so the miss belongs to the layout mode's
budget for the scan outputs, not to the function. It is open.

The trial route found 7% of the die over 100% of easy demand, all of it in the
band, where the spine's slices fan out to eight partitions. Detailed routing,
the clock tree and sign-off timing of the top were not run here.
