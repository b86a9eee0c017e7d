rebuild_2: both levels from a clean build, the top against the routed partition
================================================================================

Both levels were built again from the committed scripts in an empty build
folder, on 8 threads. The partition came out as in part_route_4 (M5 grid of
0.312 um every 2.7 um): 0 router markers, 0 antenna violations, setup met, hold
+2.8 ps, 4,401 um2 of cells. The top is now placed and routed against the
routed partition's hand-off views instead of the placed ones, whose abstract has
no obstructions and let top_signoff_2 route into the partitions (18,830
markers).

Against the routed views the first top route (top_route_3) left 523 markers,
216 of them M5 spacing between top wires and the partition at its spine edge,
and the extraction for the hand-off stopped on 223 shorts (RCX-0577):

::

    216 ('M5', 'Metal Spacing', ('inst', 'net'))
    115 ('M7', 'Short', ('net',))
     40 ('V6', 'Cut Spacing', ('net',))

The abstract grows and merges the partition's shapes by default, which closed
the gaps between the pins on the spine edge into one M5 obstruction from 0 to
0.085 um. The abstract now keeps every shape as drawn (bloat factor 0, 30 MB
against 0.6 MB). A scratch route with a factor of 3 still left 30 markers; the
exact abstract left none.

==========================  ===============  ===============
figure                      top_route_3      top_route_4
==========================  ===============  ===============
partition abstract          merged shapes    exact shapes
router markers              523              0
setup WNS (layout set)      -114.6 ps        -67.1 ps
hold WNS (layout set)       +7.6 ps          +6.9 ps
cell area                   not reported     58,429 um2
==========================  ===============  ===============

The top's layout set times scan_en into the partitions as a core input, which
no sign-off mode does, and its worst path is that one; the sign-off run
top_signoff_3 judges the layout. top_route_4 also carries the non-shift scan
output budget of 200 ps (was 0).
