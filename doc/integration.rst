Integration of slp_top
======================

``slp_top`` is the symbol-level precoder of one 16-beam cluster, built as one
hard block in ASAP7. It holds the mapper, the spine, the sequencer, the output
scaler, the register port, the TAP and the memory BIST controller, and eight
copies of the hardened partition ``slp_part``. The chip top places it as a
single block, feeds it from bumps over its area, and connects its stream,
register, TAP and scan ports.

Every figure below names the file or run that gave it. They come from the
files of release 1.7's whole sign-off runs, part_signoff_16 and top_signoff_20
(``build/signoff/LEVEL/``), and from our own scripts run on those files, unless
a figure names another run.

Outline and placement
---------------------

The block is a rectangle of 369.846 x 184.95 um (68,403 um2), origin at its
lower left corner, from the DIEAREA of the top's final DEF. Its abstract
(``slp_top.lef``, see Hand-off files) blocks M1 to M9 and the threshold layers
over the whole outline, so the chip top routes nothing over the block and
reaches it only at its pins and supply shapes. We measured no keep-out that the
chip top needs around the block.

The partitions sit in two rows of four inside the block, as the top's final DEF
places them (origin of each 85.104 x 78.030 um partition, in um):

=========  ==================  ===========  =====
instance   origin              orientation  row
=========  ==================  ===========  =====
u_part0    (2.160, 104.760)    R0           north
u_part1    (95.472, 104.760)   R0           north
u_part2    (189.216, 104.760)  R0           north
u_part3    (282.960, 104.760)  R0           north
u_part4    (2.160, 2.160)      MX           south
u_part5    (95.472, 2.160)     MX           south
u_part6    (189.216, 2.160)    MX           south
u_part7    (282.960, 2.160)    MX           south
=========  ==================  ===========  =====

The band between the rows holds the top's own logic. The ten soft placement
blockages in the top's DEF keep the top's cells out of the edge strips and the
channels, and concern the block's own placement only.

Pins
----

The block has 448 signal pins on all four edges, listed one a line with edge,
layer, position and order along the edge in ``doc/pins/slp_top_pins.csv``
(written by ``scripts/pin_order.py``, ``make pins``). The partition's 1,199
pins are in ``doc/pins/slp_part_pins.csv``.

======================================  ====  =====  ======  ==================
ports                                   bits  edge   layers  span (um)
======================================  ====  =====  ======  ==================
clk, rst_n, s_axis_*                    37    west   M4, M6  y 91.41 to 93.42
m_axis_*                                67    east   M4, M6  y 90.64 to 94.28
register port, TAP, scan_en, test_mode  88    south  M5, M7  x 180.59 to 187.02
scan_in, scan_out of chains 0 to 63     128   north  M5, M7  x 82.45 to 366.48
scan_in, scan_out of chains 64 to 127   128   south  M5, M7  x 82.45 to 366.48
======================================  ====  =====  ======  ==================

The register port and TAP pins stand at the mouth of the channel between
``u_part5`` and ``u_part6`` (x 180.58 to 189.22 um). Each scan pin lies on the edge
next to the partition that its chain passes through, within that partition's
width.

Supply
------

The block has one supply, VDD and VSS, at 0.70 V nominal. Its timing is signed
off at 0.63 V (SS), 0.70 V (TT) and 0.77 V (FF), the kit's corners, as the
``nom_voltage`` of the hand-off Liberty gives them.

Power comes in through bumps on a 50 um grid centred on the die, VDD and VSS
alternating, each pad 16 um across (``flow/settings/top_pdn.tcl``,
``flow/top/pdn.tcl``). Bump (i, j) stands at (34.923 + 50 i, 17.475 + 50 j) um
and is VSS where i + j is even, for i from 0 to 6 and j from 0 to 3, so there
are 14 VDD and 14 VSS bumps. Each
pad feeds the M9 straps of its net under it. The feed points that sign-off
used are in ``signoff/slp_top_power.toml``. The abstract gives VDD and VSS as
the grid's shapes.

=======  =====================================================  ====================================
figure   value                                                  source
=======  =====================================================  ====================================
power    244.1 mW at TT on the workload test, of which 8 x      top_signoff_20 and part_signoff_16,
         29.72 mW in the partitions                             power checks
current  about 349 mA in each rail at 0.70 V (244.1 mW /        derived from the power figure
         0.70 V), about 25 mA a bump if shared evenly
drop     1.36% on VDD and 1.47% on VSS in the top, against      top_signoff_20, drop check
         its 1.8% share; 0.542% and 0.512% in a partition,      part_signoff_16, drop check
         against 0.6%
chip     1.25 x (0.542 + 1.356)% = 2.37% on VDD and 1.25 x      ``checks/ir_combined.py`` on both
share    (0.512 + 1.473)% = 2.48% on VSS at 1.25 times the      runs
         load, leaving 0.63% and 0.52% of the 3% for the
         chip's own grid and package
=======  =====================================================  ====================================

The current of each bump was not measured, and neither was any transient or
electromigration figure.

Clocks
------

=========  ==========================  =======  ============================
clock      period (func, capture,      shift    tree
           mbist)
=========  ==========================  =======  ============================
clk        0.941176 ns                 10 ns    core, partitions, SRAMs
cfg_clk    8 ns                        10 ns    register port, cfg side
tck        20 ns                       10 ns    TAP and BIST control
=========  ==========================  =======  ============================

The insertion delays below are from ``doc/reports/clock_trees.txt``, written by
``scripts/clock_trees.py`` (``make clock-trees``) on the final netlists and
sign-off parasitics, with the top timed flat and the partitions inside it. They
count from the clock pin to each rising-edge flop, without a driving cell, in
ps. Skew is the spread between the earliest and latest flop of the group.

============  ======  ===================  ===================  ===================
clock         flops   SS mean (skew)       TT mean (skew)       FF mean (skew)
============  ======  ===================  ===================  ===================
clk, all      37,109  379.5 (44.8)         290.1 (39.3)         239.0 (37.2)
clk, top      4,821   379.2 (21.8)         287.4 (19.3)         234.5 (17.6)
clk, stream   210     374.5 (5.9)          284.4 (3.9)          232.6 (4.8)
cfg_clk       83      97.2 (2.8)           75.6 (2.9)           63.1 (3.1)
tck           48      88.8 (0.9)           69.4 (1.0)           58.2 (1.1)
============  ======  ===================  ===================  ===================

The stream flops are those that the stream ports reach through buffers,
inverters and at most four other gates. Sign-off reports a mean clock arrival
of 398.2 ps on ``clk`` at SS for the top's port registers, and a port skew of
9.3 ps (top_signoff_20, clocks check). Its figure counts the driving cell that
it puts on the clock pin, which the figures above leave out.

The partition alone has a tree of 169.8 ps mean and 30.3 ps skew at SS, from its
clock pin (the same report). The hand-off Liberty of the top carries the
insertion delays in its arcs, so the chip top balances its own tree to the
block's clock pins and does not add them again.

Beside each of its timing models the partition's hand-off carries
``slp_part_CORNER_clock.tcl``, the mean clock latency of its 4,036 flops, early
and late (at SS 155.7 and 185.2 ps from its clock pin). Its model's
clock-tree-path arcs give only the earliest and the latest clock pin inside,
macros included (at SS 165.0 and 209.5 ps at a 20 ps slew, ``doc/reports/top_tree.txt``), and a tree builder
that balances by them leaves the block's flops early. The top's clock tree stage
reads the file and delays each partition's clock pin until the flops' mean
stands 6 ps before that of the top's registers (timing notes, Top clock tree);
a chip top that places the block can do the same.

Port budgets
------------

``constraints/slp_top.sdc`` gives each port group a budget outside the block.
Each budget counts from the clock edge as it arrives at the domain's registers
(the mean arrival above), so the chip top's own clock tree must match the
block's insertion delay for the budgets to hold. The minimum delay is 0 for
every group.

=============================================  ==========  ==============  ===========
ports                                          clock       max outside     load (fF)
=============================================  ==========  ==============  ===========
s_axis_tdata, s_axis_tvalid, s_axis_tlast      clk         380 ps          input
s_axis_tready                                  clk         380 ps          5
m_axis_tready                                  clk         420 ps          input
m_axis_tdata, m_axis_tvalid, m_axis_tlast      clk         420 ps          10
cfg_req, cfg_we, cfg_addr, cfg_wdata           cfg_clk     4,000 ps        input
cfg_ack, cfg_rdata                             cfg_clk     4,000 ps        5
tms, tdi, trst_n                               tck         10,000 ps       input
tdo                                            tck         10,000 ps       5
scan_in, scan_out (shift)                      clk         5,000 ps        5
=============================================  ==========  ==============  ===========

In shift the TAP budget is 5,000 ps. ``rst_n`` and ``cfg_rst_n`` are bounded to
one period of their clock from the pin (941 ps and 8 ns), with no hold check,
because each enters a synchronizer as data. Every input is timed with a ``BUFx2_ASAP7_75t_R``
driver, setup uncertainty is 30 ps and hold 8 ps. The three clocks are
asynchronous outside shift.

Resets
------

Each reset acts on its own domain alone, and the interface specification
(Resets) sets no order between them and gives the full behaviour. In short:

=========  ====================================================================
reset      effect and timing
=========  ====================================================================
rst_n      Core state to reset values, including the BIST controller, whose
           fail bits are kept. It must stay low over at least two rising
           edges of ``clk``. The top's registers reset at the third edge from
           the first that samples it low, the partitions' at the fourth.
           ``s_axis_tready`` and ``m_axis_tvalid`` are low from its assertion
           until the second edge that samples it high. Channel memory contents
           are kept. Each register request gets one acknowledge, and a
           register write still requested when the core leaves its reset is
           in effect when its handshake ends. A CHANNEL write that the reset
           splits is in effect in both its copies in one bank, the shadow
           bank when the core performed it, and the other bank keeps its
           element.
cfg_rst_n  Register port's ``cfg_clk`` half. It must stay low over at least
           two rising edges of ``cfg_clk``. ``cfg_ack`` and ``cfg_rdata`` are
           low, and requests are ignored, from its assertion until the second
           edge that samples it high. No configuration register changes.
trst_n     TAP to Test-Logic-Reset, instruction register to IDCODE, BIST run
           bit to 0, which aborts a BIST run. The TAP answers the first ``tck``
           edge after release.
=========  ====================================================================

The chip top holds each reset low with its clock running for at least the two
edges above. After a BIST run the core must be reset again
before functional use. The channel memory holds no defined contents at power-up,
and the release of the first core reset may write one element of it, since the
flops that keep a CHANNEL write's column copy through a core reset have no
reset. Every element of both banks must be written through CHANNEL after
power-up before functional use. In ``test_mode`` the reset synchronizers are bypassed,
so the tester controls the resets from their pins.

Our four-state simulation of the final netlists, with all three resets held for
400 ns from an unknown start, found ``s_axis_tready``, ``m_axis_tvalid``,
``m_axis_tlast``, ``cfg_ack`` and ``tdo`` known at every sample from 200 ns
(``checks/reset_unknowns.py``).

Scan
----

The block has 128 chains, chain k from ``scan_in[k]`` to ``scan_out[k]``.
``doc/pins/slp_top_chains.csv`` (``scripts/scan_chains.py``, ``make pins``)
lists each chain with its flops, lockup latches, partition, clock trees,
inversion and pin edges. Chains 0 to 63 run through the north partitions and
have both pins on the north edge, and chains 64 to 127 run through the south
ones with both pins on the south edge. Each partition takes 16 chains.

==========  ========  =========  ===============
flops       chains    top flops  partition flops
==========  ========  =========  ===============
291         68        39         252
291         32        38         253
290         28        38         252
==========  ========  =========  ===============

Every chain has a lockup latch before its partition and one wherever it passes
between clock trees (1 to 3 a chain). Each scan flop gives its chain's next
stage its inverted output, so a chain of an odd number of flops inverts from
input to output: the 110 chains of 291 flops invert and the 18 of 290 do not.
The chain outputs end on a buffer, not a latch. The table and these figures are
those of the final netlists of top_signoff_20 and part_signoff_16, and ``make
signoff`` fails where the table differs from the netlists it has signed off
(``scripts/scan_chains.py --compare``).

Shift runs all three clocks at 100 MHz, in phase, with ``scan_en`` and
``test_mode`` at 1. Capture has ``scan_en`` at 0 and ``test_mode`` at 1, and
pulses the clocks at their functional rates. Both are static pins of the tester.
On the final netlists our checks shifted a random pattern through every chain
(``checks/scan_shift.py``) and ran 46 patterns with one capture each, whose
responses agreed with the RTL wherever both were known
(``checks/scan_capture.py``). No automatic pattern generation has been run, so
there are no production patterns and no fault coverage yet.

Memory BIST and TAP
-------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures
0101, and has no boundary-scan register. ``tdo`` is driven from a register on the
rising edge of ``tck``. The chip top retimes it on the falling edge and adds
the output enable.

===========  ======  ====  ==========================================================
instruction  code    bits  data register
===========  ======  ====  ==========================================================
IDCODE       0001    32    0x15350001
MBIST_CTRL   1000    1     [0] run: 0 to 1 starts a run, 0 aborts it
MBIST_STAT   1001    26    [0] done, [1] any fail, [25:2] fail bit 3k + m of
                           partition k, macro m (0 queue, 1 u_chan0, 2 u_chan1)
BYPASS       1111    1     every other code selects it too
===========  ======  ====  ==========================================================

IDCODE holds version 1, part 0x5350 and a manufacturer field of 0, with bit 0
at 1. The chip sets the manufacturer field. In the netlist the whole value is a
constant of the TAP (``IDCODE_VALUE`` in ``rtl/slp_tap.sv``), and no port or
tie-off carries the field, so setting it takes a change of that constant and a
new netlist of the block.

A BIST run tests all 24 macros with March C-:

1. Reset the TAP (``trst_n``, or five ``tck`` cycles with ``tms`` high).
2. Load MBIST_CTRL and shift in 1. The run starts once the bit has crossed
   into the core clock domain.
3. Load MBIST_STAT and poll ``done`` (bit 0) in Capture-DR.
4. Once ``done`` is 1, shift out all 26 bits. Bit 1 is 1 if any macro failed.
5. Load MBIST_CTRL and shift in 0.
6. Reset the core (``rst_n``) before functional use, since the run leaves every
   word at zero.

A run takes at least 3,200 and under 3,300 ``clk`` cycles from the run bit's
crossing, against 20,000 allowed. The RTL bench measured 3,355 cycles
(top_signoff_20 bench). On release 1.7's final netlist ``done`` was first read 3,340
``clk`` cycles after Update-DR and still 0 at 3,213, with polls about 128
cycles apart (``checks/mbist_march.py``). At 0.941 ns that is 3.14 us, or
about 157 ``tck`` cycles. The same check set exactly the one fail bit of a
macro with a stuck read bit, and all 24 fail bits with a stuck bit in every
macro.

Hand-off files
--------------

``make handoff`` (during layout) and ``make handoff-final`` (after both
sign-off runs) write the files into ``build/handoff/``. ``handoff-final`` stops
if a GDS or a partition view differs from the one that sign-off read, by the
hashes in the sign-off report.

============================  ==============================================  ==============
file                          content                                         written by
============================  ==============================================  ==============
slp_top.gds, slp_part.gds     layout of each level                            handoff-final
slp_top.lef                   abstract, M1 to M9 blocked, signal and supply   handoff-final
                              pins
slp_part.lef                  partition abstract, as the top placed it        handoff
slp_top_{SS,TT,FF}.lib        top timing model in func mode, with clock       handoff-final
                              insertion delays, from sign-off's parasitics
slp_part_{SS,TT,FF}.lib       partition timing model                          handoff
LEVEL.v                       final netlist, as sign-off exported it          handoff-final
LEVEL_physical.v              netlist with taps, fillers and supply pins      handoff-final
LEVEL_{SS,TT,FF}.spef         sign-off parasitics of each level               handoff-final
LEVEL_{MODE}.sdc              constraints of func, shift, capture and mbist   handoff
                              as the timer read them
============================  ==============================================  ==============

The kit has one extraction corner, so the three parasitics files of a level
hold the same values. The top's timing model is made without the driving cell
that sign-off puts on every input, since the chip top drives the pins itself.
The partition's timing model comes from the layout tool's own extraction, made
before sign-off, which leaves out the via resistances that sign-off's extraction
sets. A model made the same way from sign-off's parasitics at SS differs from it
by at most 8.7 ps in the first value of any arc, and its clock-to-output arcs
are 3.3 ps faster on average (our comparison on the files of part_signoff_5, before the partition's last layout change). The pin lists, the chain table and the clock tree report
are in ``doc/``.

Metal-only changes
------------------

Both levels carry clusters of spare cells, fixed and tied, so that a logic
change can be made after the release in metal and vias alone. Each cluster has
gates, one scan flop (SDFHx1) and a tie-low cell whose net ties every spare
input of the cluster, and a tie-high cell whose output is open. The
partition's 25 clusters lie on a 5 x 5 grid over its core, and the top's lie
along the band and in the channels.

A change is asked for as three files in ``eco/`` for each level that it touches:

=========================  ====================================================
file                       content
=========================  ====================================================
``LEVEL.rtl.patch``        the RTL change, for ``patch -p1``
``LEVEL.test.patch``       a testbench case that checks the changed behaviour
                           and fails on the unpatched RTL, with its run in the
                           level's design file
``LEVEL.eco``              the change list on the release's routed database
=========================  ====================================================

The Makefile names the patches of each level's copy and the units that the RTL
patch touches (``ECO_PART_PATCHES``, ``ECO_PART_UNITS`` and the same for the
top). The top's copy carries the partition's RTL patch too, since the top holds
the partition's RTL, and its layout takes the partition ECO's views and GDS, so
that the two ECOs make one chip. The benches and golden vectors of the release
stay as they are.

``make signoff-eco-part`` and ``make signoff-eco-top`` build and sign off each
ECO. ``make signoff`` runs the partition's after the release's levels. The
top's ECO of release 1.4 is part of the top's RTL from release 1.5 on, so its
patch no longer applies, and its targets run at commit 892ad18 on release 1.4's
layout:

1. The patches are applied to a copy of the RTL, benches and design files under
   ``build/eco/LEVEL/src``, and ``build/eco/LEVEL/design.json`` points into it.
2. The copy is synthesized by units with the release's unit borders
   (``build/LEVEL/borders.txt``), so that only the patched units are built
   again, and ``scripts/eco_units.py`` fails unless every other unit is the
   release's cell for cell (``build/eco/LEVEL/units.txt``).
3. The change list runs on the release's routed database (``make
   metal-eco-part`` or ``metal-eco-top``), which writes the layout, GDS,
   parasitics and, for the partition, the timing views into
   ``build/eco/LEVEL/``.
4. ``signoff/slp_part_eco.toml`` or ``slp_top_eco.toml`` signs the ECO off with
   every check and the same limits. Its frozen check holds the base layers,
   pins, pin order and outline of the release's routed DEF, and its goals hold
   setup and hold in every mode and corner within 2 ps of the release's whole
   run (``build/eco/LEVEL/base_slack.toml``, written by
   ``scripts/eco_goals.py``).

The change list is written against the names of the release's routed netlist.
Register and gate names there are those of the synthesis by units, with each
gate's name led by its unit's path, so the nets to join are found in the unit
that the RTL patch touches. The placement stage lists each cluster's place in
``build/LEVEL/pnr/reports/spares_placed.rpt``. The change list itself is
described in the floorplan notes (Metal-only ECO).

A change in the partition also changes its GDS and views. Its abstract carries
the partition's wiring as obstructions, so the top takes the new views
(``make handoff``) and is checked against them, even where the top's own metal
does not change.

A spare flop has no reset and no true output, and it is in no scan chain.

- Clock. Its CLK is connected to the nearest leaf net of the tree that clocks
  the RTL register's neighbours, behind the same clock gate if the register
  has one. The leaf then drives one more sink, and the slack check of
  sign-off judges its timing with the rest.
- Reset. A synchronous reset is a gate on D from the level's synchronized
  reset, for example ``D = NOR2(QN of the old source, rst)`` where the source
  has only an inverted output. The trials took ``rst`` from a leaf of the
  partition's reset tree and, on releases 1.1 and 1.2's tops, from a leaf of the core's
  reset tree (on the earlier top of spares_1, from a leaf of the inverted core
  reset through a spare inverter). An asynchronous reset cannot be built, since no
  scan flop of the kit has one.
- Scan. SE and SI stay on the cluster's tie-low net, so the flop captures its
  functional D in every mode and is neither loaded nor observed by the chains.
  Its faults are then left out of any scan test. A flop that must enter a
  chain is put after the last flop of a chain on the same clock tree, ahead of
  any lockup latch at the chain's end, so that no new latch is needed. Its SI
  takes that flop's QN, its SE the nearest leaf of the ``scan_en`` tree, and its
  QN drives what that flop's QN drove in the chain.
  The chain grows by one flop, which keeps the chains within two flops of each
  other only where that chain was one of the shorter ones (the top's 128 chains
  hold 290 and 291 flops in top_signoff_20), and its polarity at the output
  turns over, so the chain table and the patterns must be written again.

The spare keeps its own name in the netlist (``spare_c08_sdfhx1_0`` for the
RTL's ``u_collar.clear_hold`` in the partition's trial). Sign-off's equivalence
and RTL checks paired it with the RTL register and proved it without a rename.
A wrongly wired spare shows in their notes as a register without a partner.

A synthesis of the whole level as one flat design would build logic that the
change does not touch in another way, and the equivalence check could then not
decide it (runs eco_synthesis_1 and eco_trial_part_1). The ECOs of release 1.3
are recorded in runs eco_part_1 and eco_top_1, those of release 1.4 in
``runs/release_6.rst``. A change list names nets and cells of one release's
routed netlist, so a new layout needs its lists written again. Where the new
register would stand on a timed path of the release, put it behind that path's
register rather than ahead of it: release 1.4's top ECO counted a returned
credit a cycle later through a register in the sequencer behind
``credit_return`` (``credit_late``, in the RTL from release 1.5 on), since a
spare flop ahead of it took the path from ``m_axis_tready`` and moved its slack
by 2.6 ps at TT.

Speed grades
------------

The block comes in two grades of the same RTL, pins, pin order, die, partition
outline, macro sites, power grid, bump feeds and spare cells. Both take one
vector every 128 cycles and give the last output beat 300 cycles after the last
input beat. Only the core period differs, and with it each level's netlist,
timing views, parasitics and GDS.

==========================  =====================  =====================
                            1.0625 GHz             1.125 GHz
==========================  =====================  =====================
``clk`` period              941.176 ps             888.889 ps
views                       ``build/handoff/``     ``build/g1125/handoff/``
sign-off configurations     ``slp_top``,           ``slp_top_1125``,
                            ``slp_part``           ``slp_part_1125``
top power at TT (workload)  244.10 mW              258.97 mW
top setup, hold             +66.0, +7.1 ps         +89.8, +9.7 ps
flat setup, hold            +33.9, +7.0 ps         +30.5, +7.7 ps
skew of ``clk``, all flops  44.8 ps                41.6 ps
combined drop at 1.25x      2.37% VDD, 2.48% VSS   2.49% VDD, 2.60% VSS
==========================  =====================  =====================

The base grade's figures are release 1.7's (top_signoff_20 and its own checks),
and the 1.125 GHz grade's are those of top_1125_signoff_7 and part_1125_signoff_3
with the checks run on their files in the working build, from the same RTL.
The grade has not been built from a clean checkout. Take every view of the
block from one grade's folder: a top is signed off only with the partition
views of its own grade, and the two grades' GDS are not interchangeable. The
chip's register port and TAP periods (8 ns and 20 ns) and every port budget at
the block's pins are the same in both grades.

Not measured
------------

- Per-bump current, transient drop and electromigration.
- A keep-out around the block in the chip top.
- The top's timing model in shift, capture and mbist modes; only func is
  written.
- Production scan patterns and their fault coverage.

Both levels are signed off as release 1.7 (part_signoff_16 and top_signoff_20
from a clean checkout, ``runs/release_9.rst``). The hand-off files above are
those of these runs, made at commit d3c0bfd. Pins, pin order, the partition's
outline and the top's die are those of release 1.1 (commit eb6f982), and the
partition's layout is release 1.4's. Releases 1.6 and 1.7 changed the top's
RTL, so that a register write held across a core reset is performed after it
and a CHANNEL write split by one lands whole in one bank, and laid the top out
again. Release 1.0 (commit 74708b6) had no spare cells; its pins and outline
are those of 1.1.
