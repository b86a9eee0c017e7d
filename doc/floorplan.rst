Uvularia-SLP floorplan
======================

Both levels are laid out from their synthesized netlists by Tcl stages in
``flow/``, with the settings of each stage in ``flow/settings/``. The make
include in ``tools/`` runs them and names the router. Each stage saves a
database, so a change to one script or setting reruns only that stage and
those after it. Sizes below are those of runs ``part_place_1`` and
``top_place_1`` (see ``runs/``).

Synthesis by units
------------------

Each level is synthesized unit by unit. The units are every module that the
level's top module instantiates, and the lanes inside the MAC array
(``designs/slp_part.units``, ``designs/slp_top.units``). Each unit is built once,
with the ports of its text, and no logic crosses its borders. The netlist is
written flat, with every cell's name led by its unit's path
(``u_mac_array.g_lane[0].u_lane._0123_``), so that registers keep the names that
the constraints, checks and scripts use. The synthesis also writes the times and
loads at every unit's ports (``borders.txt`` beside the netlist).

We build this way so that a metal-only ECO can be proved against its own
synthesis. An ECO's synthesis reads the release's ``borders.txt``, so that a patch
to one unit rebuilds that unit alone and every other unit comes out cell for cell
as in the release. With the whole level flattened, a change of one register in the
BIST collar drew the partition's cells anew: 1,448 of its 3,902 registers got
another cone, most of them in the lanes and the projection, and the equivalence
check could not decide 38 of the lanes' product registers against the layout
(``runs/eco_synthesis_1.rst``).

The borders cost logic that crosses units in a flat build, so the units are built
at high effort, which wins most of it back:

============================  ==============  =============  =================
figure                        flat, medium    units, medium  units, high
============================  ==============  =============  =================
partition cells               17,009          17,577         17,146
partition registers           3,902           4,036          4,036
top cells, own logic          13,912          13,731         13,508
============================  ==============  =============  =================

Release 1.3's top, synthesized with the margin of the timing notes (Synthesis
margin) and the reset synchronizers' kit cell, has 14,375 cells of its own.

The 134 added partition registers are context and control bits that no logic
reads beyond their unit's ports, such as bit 0 of each spine element, which a
flat build removes. They are kept and scanned like every other register.

Partition
---------

Size
~~~~

The die of release 1.0 was sized from its synthesized netlist. The cells and
the three macros were summed and divided by the starting utilization of 54%, and
the core was cut into whole rows (0.27 um) and sites (0.054 um) at a
height-to-width ratio of 86 to 94, the planned shape, with a margin of two rows
all round. That outline, 285 rows of 1,556 sites, is held since, because the top
and the chip are laid out against it. The floorplan prints the starting
utilization of each new netlist, and the floorplan check holds it to 54% within 3
points (54.4% for the netlist by units).

=====================================  ==============
quantity                               part_place_1
=====================================  ==============
cells                                  17,012
flops                                  3,902
cell and macro area                    3,488 um2
core                                   84.02 x 76.95 um
die                                    85.10 x 78.03 um
starting utilization                   53.9%
=====================================  ==============

The plan assumed about 25,000 cells and a die of 94 x 86 um. The netlist came
out at 17,012 cells, so the die is smaller by the same rule, and the top with
it.

Macros
~~~~~~

All three macros stand against the north edge, the one away from the spine,
and all are upright. The kit's FinFET rows allow no rotation by 90 degrees, and
the macros' signal pins are all on one side edge on M4, so the orientation sets
the side on which the pins face the logic.

- ``u_queue/u_macro`` (fakeram7_256x32, 8.36 x 42 um) holds the north-west
  corner in MY, pins facing east.
- ``u_chan0/u_macro`` and ``u_chan1/u_macro`` (fakeregfile_64x64,
  8.36 x 28 um) stand back to back in the middle of the north edge, u_chan0 in
  R0 with its pins towards lanes 0 and 1 in the west half, u_chan1 in MY with
  its pins towards lanes 2 and 3 in the east half.

The macros are flush with the core edges, so that no short row is left
between a macro and the die edge, where taps would not fit. Rows are cut 2 um
around each macro, which keeps cells off the pins and leaves room behind the
halo for the hold buffers that the macros' inputs need.

The macros' M4 supply straps end 24 nm short of the signal pins in the same
row. The power grid's M4 to M5 vias are kept 0.1 um back from each macro's pin
edge, because a via at a strap's end left its M4 enclosure 35 nm from the wire
on the pin, under the 40 nm of M4.S.2 (five places in each partition in the
first build of rebuild_4).

Pins
~~~~

Every signal pin is on the south edge, which faces the spine, on M3 and M5.
Release 1.0 cut the edge into stretches in proportion to their pin counts, west
to east, and placed the pins of each stretch by the placer's pin step:

======================================  =====  ===========================
group                                   pins   ports
======================================  =====  ===========================
sequencer and queue                     102    ``seq_*``, ``sym_*``
lane 0 operands                         224    elements 0, 1, 8, 9
lane 1 operands                         224    elements 2, 3, 10, 11
outputs                                 112    ``spine_x_out``, ``spine_e_out``
lane 2 operands                         224    elements 4, 5, 12, 13
lane 3 operands                         224    elements 6, 7, 14, 15
channel, BIST, scan and control         87     ``chan_*``, ``bist_*``,
                                               ``scan_*``, ``clk``,
                                               ``rst_sync``, ``test_mode``
======================================  =====  ===========================

Lane l multiplies elements 2l, 2l+1, 2l+8 and 2l+9 in both phases, so each
element's x and e slices (56 pins) sit in front of the lane that reads them.
Since then the pins are frozen at that placement. The floorplan of each level
places every signal pin where the released pin list has it
(``doc/pins/LEVEL_pins.csv``, which ``scripts/pin_order.py`` writes from the final
DEF), with the shape rebuilt from the die edge that it touches
(``flow/common/released_pins.tcl``). The pin step alone moves pins whenever the
netlist's connections change. The netlist by units reads bit 0 of each spine
element, which no flat netlist did, and a first layout of it, with the pin step
and an outline sized from its area, moved 1,189 of the partition's 1,197 signal
pins and grew the die to 85.48 x 78.30 um (``runs/eco_synthesis_1.rst``).

The timing-driven placer puts the context registers along this edge, with the
lanes and the projection behind them. In part_place_1 the context registers'
cells lie 8 um above the edge on average, and those of the MAC array and the
projection 46 um.

Pin access
~~~~~~~~~~

Pins stand two tracks apart on their layer (0.072 um on M3, 0.096 um on M5),
and each is as long as the layer's minimum area asks, 37 nm on M3 and 84 nm on
M5. The top's wires come in from the spine and end on them. M5 has an
end-of-line keep-out: no corner of another shape may lie within 48 nm of a
wire's end along the wire, on its own track or on the tracks beside it.

- The partition's detailed router may use no M3 or M5 track along the pin edge,
  up to 0.3 um from it, except the pins' own. Each pin net therefore leaves the
  edge straight along its pin's track, and no other wire of the partition ends
  beside a pin. The blockages are made after global routing, because the global
  router counts a blocked track as lost over its whole gcell (0.57 um) and then
  overflows along the edge. They are dropped before the abstract is written.
- In the hand-off abstract each signal pin takes the shapes that continue it
  along its track, which are its own net's wire. As obstructions they lay on
  the pin with no net, and their corners stood within the keep-out of every top
  wire that ended there.
- Obstructions of the abstract that stop less than 50 nm short of its closed
  interior, 1 um inside the edges, are stretched to meet it. Such a gap holds no
  wire, and the top's checks read it as an end-of-line spacing to a shape that
  the layout does not have. The closed interior can start with a strip only
  0.11 um deep where its closing is cut into pieces, so a shape at least
  0.1 um deep and 1 um long counts as the interior too. With the spares in
  place the partition's wiring next to the edge changed, and the top's router
  then reported 17 such markers on M3 at two places of each copy until this
  was added.

=========================================  ===============  ===============
top routing check, rebuild_4               before           after
=========================================  ===============  ===============
M5 end-of-line keep-out at partition pins  1,698            0
other markers                              0                0
=========================================  ===============  ===============

The edge abstract draws no cut layer, so the top's router once placed a V4 onto
an M5 pin closer to the partition's own V4 on the same track than the deck's
33 nm (V4.S.1-2-3, two markers at u_part4 and u_part6 in the DRC sample of
top_signoff_7). The hand-off abstract therefore carries, as obstructions,
every V2, V3, V4 and V5 cut of the partition's GDS that lies within 1.2 um of
its outline. These are the cut layers on which a top via can land on an M3 or
M5 pin. Pins and the wiring written into them reach at most 1.0 um in from the
edge, and no cut spacing among these layers exceeds 33 nm, so no top via on
a pin can come within spacing of a partition cut that the router does not see.
The top's router keeps the spacing by construction at every pin of all eight
copies, and its own checker flags any miss. The abstract of run part_signoff_7
holds 5,526 V2, 3,656 V3, 3,289 V4 and 275 V5 cuts.

M6 keep-out
~~~~~~~~~~~

A routing blockage on M6 covers the third of the die height next to the pin
edge (26.01 um of 78.03). The partition's own M6 wires and straps stay out of
it, and the top runs the spine there. The abstract is written with this
blockage removed in its session, so that the top sees M6 open over the band.

Power grid
~~~~~~~~~~

=====  ==========  ==========  ==============================================
layer  width (um)  pitch (um)  use
=====  ==========  ==========  ==============================================
M1     0.018       0.54        rails in the band and channels
M2     0.018       0.54        rails
M5     0.12        5.4         straps, stopped at the partitions
M6     0.16        5.4         straps in the band and channels
M7     0.544       1.8         over the partitions, a VDD and a VSS strap each
                               pitch, one grid for each row
M7     0.544       5.4         over the band, the channels, the partitions'
                               outer 8 um and the 13 um next to their spine
                               edge
M8     2.0         6           mesh, a VDD and a VSS strap each pitch; over
                               each row one strong-net strap in four (south)
                               or three (north) given to the weak net
M9     2.0         6           mesh, a VDD and a VSS strap each pitch
=====  ==========  ==========  ==============================================

The M7 straps land on the partitions' M6 supply pins. M5 and M7 both run north
to south, so the M6 straps join them in the band and the channels; they are
kept off the partitions' spine-facing thirds. Over the partitions M7 is three
times as dense as in the band, and each row of partitions has its own M7 grid,
offset so that the strap of the row's weak net (VDD in the south, VSS in the
north) crosses each partition's pins at their middle. The band and the channels keep the pitch of
top_signoff_5 for the top's wiring, and so do the strips where the top's wires
cross the partitions: their outer 8 um, which lead to the pins on the north and
south edges, and the 13 um next to the spine edge, where the spine's M6 wires
turn onto M7 (with the dense M7 there, global routing failed at 161% near the
spine edge). The vias between M6 and M7 get a cut pitch of 0.08 by 0.08 um
(21 cuts on each crossing of a partition pin), and those between M8 and M9
0.114 um, because the default via arrays break the deck's cut spacing. M8 and M9
straps are 2 um wide, the deck's largest width on those layers, and M7 to M9
have 0.4 ohm a square. pdngen fills the room at the core's east and west edges
with M7 straps of 32 and 160 nm, the narrower widths of the layer's width table.
A V7 on a 32 nm strap has no enclosure across it, and where the strap ended at an
M8 strap, too little along it (V7.M7.EN.1 at (0.91, 83.35) um, in the DRC sample
of another seed), so the grid stage removes these straps and their vias. The
full straps beside them join the same M6 and M8 straps.

Bumps stand on a 50 um grid, VDD and VSS alternating: 7 columns and 4 rows,
centred on the die, each bump at least 16 um inside its edges (the first at
34.95, 17.475 um), with VSS at the south-west corner. Each 16 um pad feeds the
M9 straps of its net that run under it, at points every 2 um along them. The
power grid stage writes these feed points to ``reports/power_sources.toml`` in
the top's build folder, in the form that sign-off takes for ``power.sources``,
and ``signoff/slp_top_power.toml`` is copied from it. The grid is derived in the
specification (Power grid and drop).

======================  ==============  ==============  ==============  ==============
figure                  top_signoff_4   top_signoff_5   top_grid_1      top_grid_3
======================  ==============  ==============  ==============  ==============
M9 straps               1.6 um / 50 um  2 um / 6 um     2 um / 6 um     2 um / 6 um
M7 over the partitions  10.8 um         5.4 um          1.8 um          1.8 um, by row
M8 bias                 none            none            none            1 in 4 / 3
bump array              from 25 um      from 25 um      centred         centred
top power               \-              \-              209.7 mW        245.3 mW
static drop VDD         9.75%           2.36%           1.59%           1.36%
static drop VSS         13.6%           2.72%           1.45%           1.48%
======================  ==============  ==============  ==============  ==============

A drop is quoted only from a run in which the power check counted each
partition with the power of its own sign-off run. The check finds that run by
the digest of the partition's GDS, among the reports in ``build/signoff`` and
beside its own output folder, so a run of the partition that reads its GDS (lvs)
and measures its power serves. Without one it counts the partitions at what their
Liberty views state. A run of the drop check alone before top_signoff_5 drew
6.5 mW in place of 210 mW that way.

Scan
----

After the floorplan every flop is swapped for the scan flop of the same drive
and threshold (SDFHx* for DFFHQNx*). The kit's scan flops have only QN, so
chains invert. Flops with an asynchronous reset have no scan twin and stay out
of the chains: the TAP controller, instruction register, BIST run bit and
``tdo`` register (10 flops at the top, none in the partition). The two reset
synchronizers reset nothing themselves and are chained, each first stage
straight into its second. The
scan flops' SE pins are tied to ``scan_en``.

After global placement the flops are stitched by location. They are taken in
stripes across the core, each stripe run the other way from the one before,
and the string is cut into chains, so that each chain covers one patch of the
die. Within each chain the flops behind one clock gate follow one another, since
the tree builder gives each gate a subtree of its own and a shift link between
two subtrees can see up to 18 ps of skew. At the top each partition's share of
the flops is also taken gate by gate before it is cut, so that a chain holds few
gates (104 links between clock groups in the 128 chains, against 1,722 in stripe
order; ``runs/hold_1.rst``).

- The partition has 16 chains from ``scan_in[i]`` to ``scan_out[i]``, each
  ending on a buffer (BUFx2) after its last flop (specification, Scan).
- The top has 128 chains. The band's flops are split by column and by half of
  the band between the eight partitions, and chain 16k+i runs through a
  segment of them, a lockup latch, and chain i of ``u_part<k>``. The segment
  lengths are set against the partition chains' lengths, so that the totals
  are level.
- A lockup latch is put wherever a chain changes clock tree (``clk``,
  ``cfg_clk``, ``tck``), clocked by the launching flop's clock.
- A synchronizer's first stage is chained straight into its own second stage,
  so no chain ends on it and its output gains no load.

==================  ============  ============
figure              part_place_1  top_place_1
==================  ============  ============
chains              16            128
flops per chain     243 to 244    281 to 282
lockup latches      0             178
synchronizer pairs  0             4
==================  ============  ============

The partition's lockup latches are counted in part_route_3
(``runs/rebuild_1.rst``), whose chains end on buffers as above.

Placement
---------

The stages of each level are:

==================  =====================================================
stage               work
==================  =====================================================
1_1_floorplan       die, macros or partitions, pins, keep-outs, taps
1_2_scan            scan flop swap
2_pdn               power grid
2_2_spares          spare-cell clusters, fixed, with their ties
3_1_global          timing-driven global placement
3_2_scan            scan stitch, and a check that every endpoint is timed
3_place             repair of slew, load and fanout, legalization, reports,
                    and a trial route for congestion
==================  =====================================================

Global placement targets a density of 0.66 in the partition and 0.70 at the
top, with one site of padding on each side of every cell. The runs stop at an
SDC line that matches nothing, at an untimed endpoint, at a supply that is not
whole and at an illegal placement.

Placed timing is read at the slow corner with the constraint set's derates and
uncertainty, on ideal clocks.

================================  ============  ============
figure                            part_place_1  top_place_1
================================  ============  ============
setup WNS                         +10.3 ps      -85.2 ps
setup WNS, scan outputs aside     +10.3 ps      -2.3 ps
hold WNS (ideal clocks)           -7.4 ps       +20.3 ps
area with partitions and taps     3,884 um2     57,711 um2
worst trial-route demand          93%           118%
================================  ============  ============

In top_place_1 the top's worst paths all end at ``scan_out``. The partitions of
that run ended their chains on lockup latches, and each path leaves one on the
falling edge and crosses the partition to its die edge, against the 200 ps
output budget that the layout's constraint set gives the scan ports at the core
clock. In shift mode these paths have the 10 ns period. ``scan_en`` and
``test_mode`` enter at the middle of the south edge, because from the west end
``scan_en`` missed its budget into ``u_part3`` and ``u_part7`` by 25 ps. The
worst register path at the top ends in the mapper's queue count (-2.3 ps).

Spare cells
-----------

``flow/common/spares.tcl`` places the clusters that the specification sets out
(Floorplan, Spare cells), with ``flow/settings/part_spares.tcl`` and
``top_spares.tcl`` giving each level's mix and grid. The top's grid follows from
the partitions' places in the database: one row of clusters along the middle of
the band and three in each half channel. Each cluster stands in one row, at
the free stretch nearest to its grid point. Two of the partition's 25 moved off
their points because macros lie there (the middles of c17 and c22 by 7.0 and 14.0 um), and the
top's channel clusters sit in the middle of each channel.

The top's rows along the west and east die edges beside the partitions were 12
sites long, and they held 88 repeaters of the scan inputs of the fourth column
(up to 96 um from any cluster). Those rows are removed in the floorplan stage,
with their end caps, and the repeaters now stand in the channel and the edge
strips along the north and south edges.

``checks/spares.py`` reads a level's routed DEF and checks that every cluster
holds exactly the settings' mix, that every spare input is on its cluster's
tie-low net and every output is open, that the spares are fixed, and that every
logic cell lies within 20 um of a whole cluster. It writes the report that
``make spares-report`` leaves in each level's ``reports/spares.rpt``.

Views for the top
-----------------

The top is placed against views of the placed partition: an abstract LEF and
a Liberty view for each of SS, TT and FF, each written in a session of its own
from the constraint set without driving cells. Their wires are estimated and
their clock is ideal, so the routed partition's views replace them for the
top's later stages.

Checks
------

``scripts/check_floorplan.py`` reads a level's DEF and the flow's settings and
checks the starting utilization (54% within 3 points), macro orientations
(never turned by 90 degrees, upright in the partition, R0 and MX at the top),
row keep-outs around macros, pin edges and layers, the free M6 third, routing
layers, channel widths (12 um at most) and the scan chains (count, at most 300
flops, within two flops of each other, lockups between trees and at partition
edges, no chain ending on a synchronizer's first stage). Its cases in
``tests/cases/floorplan`` include a rotated macro and a pin off the spine edge,
which it must fail. CI runs the partition through stitching and this check.

Metal-only ECO
--------------

``flow/common/metal_eco.tcl`` makes a logic change on a routed level with its
spare cells alone, so that only metal and vias change. It reads the level's
routed database and a change list, makes the connections, reroutes the nets
they touched and writes the same files as the finish stage. The make targets
are ``metal-eco-part`` and ``metal-eco-top``, with ``ECO_CHANGES`` naming the
list and ``ECO_START`` the routed database (by default the level's
``final.odb``). They write into ``build/eco/LEVEL/``.

Change list
~~~~~~~~~~~

A change list is a text file with one entry a line. Words are separated by
blanks as in a Tcl list, and a line that starts with ``#`` is a comment. Pins
are written ``INSTANCE/PIN``, with the names of the routed database (a register
keeps its ``$_DFF_P_`` kind, for example).

==============================  ===========================================================
entry                           effect
==============================  ===========================================================
``net NAME``                    creates a signal net
``connect INST/PIN NET``        moves a spare cell's pin off its net, usually the
                                cluster's tie-low net, onto NET
``disconnect INST/PIN``         takes a spare cell's pin off its net
``cut NET TO LOAD ...``         moves the named input pins of NET onto the net TO
==============================  ===========================================================

Only ``cut`` moves a pin of a cell that is not a spare, and only the pins that
it names. The entries are applied in order, and the stage stops with
``ECO refused:`` and the line number, before anything is written, if an entry

- is of another kind, such as a resize or a move,
- names a pin or net that does not exist, a supply net, or a net that ``net``
  would create again,
- connects a pin of a cell that is not a spare,
- gives a net a second driver, or cuts a pin that is not an input of NET.

After the edits the stage compares the database with its start. Every cell
must have the same master, place, orientation and status, none may be added or
removed, every pin of a cell that is not a spare must be on its old net unless a
``cut`` names it, no spare input may be left open, and a new net must have a
driver and a load. The same cell check runs again after routing. The cases in
``tests/cases/eco`` each break one of these rules, and ``make metal-eco-cases``
fails unless every one of them is refused with its own message.

Routing and fill
~~~~~~~~~~~~~~~~

The wires of every net that gained or lost a pin are taken off, and those nets
are routed again between ``global_route -start_incremental`` and
``-end_incremental``, then in detail, with the layers and adjustments of the
level's route stage (``flow/settings/part_eco.tcl``, ``top_eco.tcl``). A net
left without pins is removed. The other nets keep their wires, but the router
may move them to make way.

Fill stays in place. The fillers have no signal pin and no obstruction on a
routing layer, only the M1 supply rails that every cell has, so the router
works around them, and the stage neither removes nor places fill. The cell check after routing confirms that every filler is
where it was, and the frozen check of sign-off (``base_layers``) compares the
ECO's DEF with the release's.

Antenna diodes would be new cells, so a violation that the router leaves stops
the stage, and so does a marker of the router or of ``check_drc``. The stage
reports the spares used and the nets rerouted (``reports/metal_eco.rpt``) and
the worst setup and hold slack at SS and FF, with extracted parasitics, before
and after the change. The slack before is taken from the start in a session of
its own, because extraction leaves the router's patches out of the database.
After the stage, the make target streams the GDS, writes the parasitics of each
corner, and for the partition writes the timing views and abstract as the
route stage does.
