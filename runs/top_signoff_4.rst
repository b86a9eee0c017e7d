top_signoff_4: whole sign-off of the top of rebuild_3
=====================================================

``signoff run signoff/slp_top.toml -j 6`` on top_route_6 with the partition of
part_signoff_4, in 30 minutes. The check lines are in
``runs/excerpts/top_signoff_4.txt``. The verdict is SIGNOFF OPEN: 22 checks
pass, and all that fails stands under a pending row.

====================  =================  =================
figure                top_signoff_3      top_signoff_4
====================  =================  =================
setup slack (worst)   +19.5 ps           +13.9 ps
hold slack (worst)    +6.6 ps            +2.9 ps
gatesim               fail               pass
structure             1 unread bus       pass
crossings             3 items            reset scheme only
routing               timed out          1,702 M5 markers
static drop           not run            9.75% VDD, 13.6% VSS
drc                   4 markers          2 markers
====================  =================  =================

- ir: the first measurement of the top's drop, 9.75% on VDD and 13.6% on VSS
  against 1.8%, worst at the partitions. M9 straps of 1.6 um every 50 um,
  at 0.4 ohm a square, carried each bump's 21 mA along 25 um and more. A
  scratch grid with M8 and M9 meshes of 2 um straps every 6 um and each bump
  feeding the straps under its 16 um pad read 3.3% and 3.5%; the largest part
  is now between the M7 straps and each partition's own pins, where sign-off
  draws the partition's whole current at one point.
- drc: M4.S.2 twice, 35 nm between a via's M4 enclosure and a wire end inside
  the partition layout of u_part4 (the same spot lies in every copy). The
  partition's own run did not draw that window.
- routing: end-of-line keep-out on M5 where top wires end on the partition pins
  of the spine edge, with partition wires of other nets beside the pin.
- equiv, rtl, crossings: as listed, the first two from the partition scan
  inputs, the last from the reset scheme.
