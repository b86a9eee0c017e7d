rebuild_3: partition abstract, top grid and TAP after top_signoff_3
===================================================================

The partition is unchanged from part_route_5; its hand-off abstract, the top's
grid and the top's netlist (TAP fail bits under the synchronized done) changed,
and the top was placed and routed again from the committed scripts.

Abstract. The fully drawn abstract (750,000 obstruction shapes, 30 MB) routed
clean but stopped the sign-off routing check. A grown abstract (factor 3) left
30 markers at the pins. The abstract now keeps shapes as drawn within 1 um of
the edges, closes M1 to M5 inside, and takes M6 as drawn so that the spine's
third stays open (18,021 shapes, 0.8 MB). A scratch top on it routed with no
marker, and a scratch run of the routing check alone ended in 9 minutes with
1,698 end-of-line keep-out markers on M5 at the partition pins.

Grid. M6 straps (0.160 um every 5.4 um) now join M5 to M7. In the first build
they ran across the partitions' spine-facing thirds, which the abstract leaves
open on M6, and the router left 2,432 V6 cut-spacing markers against the
partitions' own grid vias. M6 blockages over those thirds during pdngen keep
the straps in the band and the channels.

======================  ===============  ===============  ===============
figure                  top_route_4      first build      top_route_6
======================  ===============  ===============  ===============
abstract                drawn            edges + M6       edges + M6
M6 straps               none             over thirds      band, channels
router markers          0                2,432            1
setup WNS (layout set)  -67.1 ps         -177.3 ps        -89.0 ps
hold WNS (layout set)   +6.9 ps          -0.2 ps          +0.8 ps
cell area               58,429 um2       not reported     58,441 um2
======================  ===============  ===============  ===============

The one marker left is an end-of-line spacing on M3 between two shapes of the
abstract of u_part6, with no top wire. The layout set's setup figure includes
scan_en into the partitions, which no sign-off mode times.
