spares_1: spare cells in both levels, first layouts and sign-off runs
=====================================================================

The spare-cell stage (``flow/common/spares.tcl``) was added between the power
grid and global placement of both levels, and both levels were laid out again
from their unchanged netlists with ``make THREADS=8 place-part route-part
gds-part views-part handoff`` and then the same for the top, in the working
build. The whole sign-off command then ran on each level (``make
signoff-part``, then ``make signoff-top``), without ``--record``. Excerpts:
``runs/excerpts/spares_1_part.txt`` and ``runs/excerpts/spares_1_top.txt``.

Every check passes on both levels except record, whose figures are those of
1.0 (cell area, wire length and setup slack changed), and at the top levels,
which reads the partition's failed verdict. Structure, equivalence, rtl and
power needed no entry for the spares.

Two problems came up on the way and were fixed before these runs:

- The spare check found 88 repeaters of the fourth column's scan inputs in the
  top's rows along the east die edge, up to 96 um from any cluster. Those rows
  are twelve sites long and cannot hold a cluster with its flop, so the
  floorplan stage now removes the west and east edge rows beside the partitions.
  A hard blockage there failed placement, since the rows' end caps lie under it.
- With the partition rebuilt, the top's router reported 17 end-of-line markers
  on M3 at two places of each copy, between an abstract shape that ends 11 nm
  short of the closed interior and the interior's first strip, only 0.111 um
  deep. The abstract's sliver closing now takes such a strip as interior too,
  and the router then reported 0.

========================================  ===============  ===============
partition                                 1.0 (release_2)  spares_1
========================================  ===============  ===============
setup, all modes and corners              +25.5 ps         +44.1 ps
hold, all modes and corners               +5.1 ps          +4.8 ps
power at TT, workload                     29.83 mW         29.71 mW
static drop VDD / VSS                     0.596% / 0.557%  0.571% / 0.537%
cell area (spares 48.1 um2)               3,691 um2        3,666.8 um2
wire length                               134,550 um       126,060 um
mutants, all and control                  30, 17           30, 17
========================================  ===============  ===============

========================================  ===============  ===============
top                                       1.0 (release_2)  spares_1
========================================  ===============  ===============
setup, all modes and corners              +39.8 ps         +10.5 ps
hold, all modes and corners               +6.6 ps          +6.2 ps
power at TT, workload                     245.32 mW        244.48 mW
static drop VDD / VSS                     1.36% / 1.48%    1.36% / 1.47%
DRC, sampled windows                      0 markers        0 markers
cell area (spares 57.4 um2)               5,038.9 um2      5,288.3 um2
hold buffers                              3,379            5,521
wire length                               693,203 um       700,910 um
mutants, all and control                  29, 17           29, 17
========================================  ===============  ===============

The top's worst setup path is still ``s_axis_tlast`` to
``u_mapper.queued[3]`` at SS. Its hold buffers grew by 2,142. Chains of them
now end at 1,052 register D pins against 398, mostly the spine registers
(``x_out``, ``e_out``) and the scaler's ``gain_held`` that take the
partitions' outputs. The rebuilt partition's clock-to-output at FF is 3 to 4
ps shorter (median 165.2 against 169.2 ps over its 114 spine outputs, in its FF
timing view), which these registers' hold margins did not absorb. The cell
area grows by 249 um2, 57 um2 of it spares. We did not try to recover the
setup margin, which stays positive.

Spare reports (``checks/spares.py``, on the routed DEFs of this build):

========================================  ===============  ===============
figure                                    slp_part         slp_top
========================================  ===============  ===============
clusters                                  25               39
spare cells and ties                      350 and 50       390 and 78
spare area, share of standard-cell area   48.11 um2, 1.31% 57.43 um2, 1.09%
largest reach to a whole cluster          13.01 um         16.98 um
========================================  ===============  ===============
