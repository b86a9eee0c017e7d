rebuild_1: both levels again with chains ending on a buffer and macros on the tracks
===================================================================================

The partition's first whole sign-off run (part_signoff_1) missed shift setup on
all 16 chain outputs by up to 170 ps, because each chain ended on a lockup latch
that launches on the falling edge. The scan stitch now ends a partition's chain
on a buffer, the floorplan lets the macros snap to the M4 tracks, and the top
was resynthesized from the RTL after the register port fixes. Both levels were
then rebuilt from the committed scripts in a build folder of their own.

=============================  ==============  ==============
figure                         part_route_3    top_route_2
=============================  ==============  ==============
placed setup WNS (layout set)  +14.2 ps        -26.6 ps
chains                         16, 243-244     128
lockup latches in partition    0               (top side only)
router markers                 0               0
setup WNS after route          0              -263 ps
hold WNS after route           +3.7 ps         +7.1 ps
=============================  ==============  ==============

The top's placed miss is scan_en into the partitions, a static pin that every
sign-off mode holds by case analysis. The top was placed against the views of
the placed partition, whose abstract leaves M2 to M5 open over the blocks, so
its clean route does not show that the over-block wiring clears the routed
partition's own wires; top_route_1 placed against the routed views ended with
245 markers. The -263 ps after route was not traced to its paths.

Neither layout was signed off. The partition's drop (1.67% against 0.6% in
part_signoff_1) is unchanged by this rebuild.
