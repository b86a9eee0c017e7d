Uvularia-SLP release notes
==========================

Each release of Uvularia-SLP holds both levels, the partition ``slp_part`` and
the top ``slp_top``, routed to GDS and signed off. Releases are named by their
commit. The repository holds no release tags.

Release 1.7
-----------

Release 1.7 is commit d3c0bfd. A CHANNEL write that a core reset splits
between its two copies now lands whole in one bank (``runs/reset_3.rst``;
interface specification, Resets):

- the column copy is due from the row copy until it is issued, with the
  row copy's element, bank and data, so a core reset between the two only
  delays it to the core's first cycle after the reset;
- the request stays in state COLUMN through the reset while it is held, gets
  one acknowledge and is not performed again, and the other bank keeps its
  element;
- the top bench's reset_core run checks CHANNEL writes into bank 0 split by a
  core reset, and such writes cut by a register port reset during a long core
  reset.

The partition's RTL, files and figures, and both levels' pins, pin order,
outline, die and spare cells are those of 1.6. The top was laid out again,
and ten scan chains hold one flop more.

==============================  ================  ================  ====================
figure                          1.6               1.7               run
==============================  ================  ================  ====================
top cells, own logic            14,450            14,543            top_signoff_20
top setup, hold                 +63.0, +4.98 ps   +66.0, +7.14 ps   top_signoff_20
flat setup, hold                +33.9, +5.0 ps    +33.9, +7.0 ps    own checks
top hold buffers                893               1,022             ``make tree-report``
top cell area                   4,953.9 um2       4,947.5 um2       top_signoff_20
top SLVT share                  28.11%            27.42%            own checks
top power                       244.19 mW         244.10 mW         top_signoff_20
skew of ``clk``, all flops, SS  43.8 ps           44.8 ps           ``make clock-trees``
==============================  ================  ================  ====================

Two figures miss the goals that release 1.4 was held to: the top's power
(243.87 mW) and the skew of ``clk`` (40.1 ps). No attempt was made on them,
and ``tb/pending`` lists each. The hold slack and the SLVT share, which 1.6
missed, meet their goals. Every stage of 1.7 runs at 8 threads. To rebuild it
from a clean checkout of d3c0bfd, with ``build/`` empty::

    make THREADS=8 SIGNOFF_FLAGS=--record signoff
    signoff run signoff/slp_part.toml --release -j 8 --out build/release/slp_part
    signoff run signoff/slp_top.toml --release -j 8 --out build/release/slp_top

That build took 73 minutes, and its whole runs and both release runs are
SIGNOFF PASS (``runs/release_9.rst``). Its tree report labels the build 1.6;
the label is ``base`` from the next commit on.

Release 1.6
-----------

Release 1.6 is commit bd02eb9. A register write held across a core reset is
performed after it again, as release 1.4's rule gave and release 1.5 had
narrowed to the writes that the core had not yet acknowledged
(``runs/reset_2.rst``; interface specification, Resets):

- the core performs a held register write once more in its first cycle after
  the reset, which undid it, and keeps its one acknowledge, so a write whose
  request is still held when the core leaves its reset is in effect when its
  handshake ends;
- a CHANNEL write is not repeated, since the reset keeps the channel memory,
  and a held read keeps the data it was acknowledged with;
- the top bench's reset_core run checks both, and its split-handshake check
  follows the rule.

The partition's RTL, files and figures, and both levels' pins, pin order,
outline, die and spare cells are those of 1.5. The top was laid out again.

==============================  ================  ================  ====================
figure                          1.5               1.6               run
==============================  ================  ================  ====================
top cells, own logic            14,493            14,450            top_signoff_18
top setup, hold                 +83.3, +9.1 ps    +63.0, +4.98 ps   top_signoff_18
flat setup, hold                +33.9, +7.0 ps    +33.9, +5.0 ps    own checks
top hold buffers                793               893               ``make tree-report``
top cell area                   4,961.0 um2       4,953.9 um2       top_signoff_18
top SLVT share                  29.00%            28.11%            own checks
top power                       244.15 mW         244.19 mW         top_signoff_18
skew of ``clk``, all flops, SS  43.5 ps           43.8 ps           ``make clock-trees``
==============================  ================  ================  ====================

Four figures miss the goals that release 1.4 was held to: the top's hold
slack (+5 ps), its SLVT share (28.1%), its power (243.87 mW) and the skew of
``clk`` (40.1 ps). No attempt was made on them, and ``tb/pending`` lists each.
Every stage of 1.6 runs at 8 threads. To rebuild it from a clean checkout of
bd02eb9, with ``build/`` empty::

    make THREADS=8 SIGNOFF_FLAGS=--record signoff
    signoff run signoff/slp_part.toml --release -j 8 --out build/release/slp_part
    signoff run signoff/slp_top.toml --release -j 8 --out build/release/slp_top

That build took 61 minutes, and its whole runs and both release runs are
SIGNOFF PASS (``runs/release_8.rst``).

Release 1.5
-----------

Release 1.5 is commit 6e16659. It mends the top's register port and BIST status
across a reset of one side (``runs/reset_1.rst``; interface specification,
Register port, Resets and TAP):

- the register port closes its take of a new request from the assertion of
  ``cfg_rst_n``, so a request raised in that reset is performed once, after
  it;
- each request gets exactly one ``cfg_ack`` through a reset of either side:
  neither handshake synchronizer is reset, the core keeps a raised acknowledge
  and its read data through its reset while the request is held, and
  ``cfg_ack`` stays high until the request falls;
- the BIST fail bits change only where done rises, so MBIST_STAT never reads
  done without the fail bits of its run;
- the sequencer's later credit count, release 1.4's top ECO, is in the RTL, so
  a returned credit is counted 3 cycles after the last beat;
- ``make signoff`` compares the scan chain table for chip integration with the
  signed-off netlists, and writes no top ECO.

The partition's RTL, files and figures, and both levels' pins, pin order,
outline, die and spare cells are those of 1.4. The top was laid out again.

==============================  ================  ================  ====================
figure                          1.4               1.5               run
==============================  ================  ================  ====================
top cells, own logic            14,506            14,493            top_signoff_15
top setup, hold                 +53.5, +8.6 ps    +83.3, +9.1 ps    top_signoff_15
flat setup, hold                +33.9, +7.0 ps    +33.9, +7.0 ps    own checks
top hold buffers                841               793               ``make tree-report``
top cell area                   4,955.8 um2       4,961.0 um2       top_signoff_15
top SLVT share                  27.95%            29.00%            own checks
top power                       244.24 mW         244.15 mW         top_signoff_15
skew of ``clk``, all flops, SS  40.4 ps           43.5 ps           ``make clock-trees``
==============================  ================  ================  ====================

The SLVT share and the skew miss 1.4's figures, and the power still misses
1.3's; no attempt was made on them. The layouts repeat exactly at a fixed
thread count, and every stage of 1.5 runs at 8 threads. To rebuild it from a
clean checkout of 6e16659, with ``build/`` empty::

    make THREADS=8 SIGNOFF_FLAGS=--record signoff
    signoff run signoff/slp_part.toml --release -j 8 --out build/release/slp_part
    signoff run signoff/slp_top.toml --release -j 8 --out build/release/slp_top

That build took 71 minutes, and its whole runs and both release runs are
SIGNOFF PASS (``runs/release_7.rst``).

Release 1.4
-----------

Release 1.4 is commit 892ad18. It keeps 1.3's synthesis by units and its ECO
path, and brings back the top's margin, hold buffers and area at their causes
(``runs/hold_1.rst``; timing notes, Synthesis margin and Top clock tree;
floorplan notes, Scan):

- the top's synthesis bars the full adder ``FAx1``, whose weak carry output took
  a buffer at every stage of the scaler's ripple sums in layout, and the 80 ps of
  synthesis-only setup uncertainty is gone;
- in each chain the flops behind one clock gate follow one another, and at the
  top each partition's share of the flops is cut into chains gate by gate, so
  that few shift links cross between the gates' subtrees;
- the top's hold repair aims at 10 ps, and the flow's constraints ask 6 ps more
  hold of the scan inputs and give ``scan_en`` the whole period;
- the partition's setup repair aims at 15 ps and its route's hold repair at 8 ps;
- the specification's latency table follows the RTL (300 cycles, as the bench
  measures), and its credit table gives the top ECO's bench case its window;
- the ECO change lists name 1.4's layouts, and the top's later credit is a
  register in the sequencer, behind ``credit_return`` (Metal-only ECO below).

RTL, pins, pin order, outlines, die and spare cells are those of 1.3.

==============================  ================  ================  ================  ====================
figure                          1.2               1.3               1.4               run
==============================  ================  ================  ================  ====================
partition setup, hold           +44.1, +4.8 ps    +33.2, +3.6 ps    +35.3, +7.0 ps    part_signoff_12
partition power, static drop    29.71 mW, 0.571%  29.66 mW, 0.536%  29.72 mW, 0.542%  part_signoff_12
top cells, own logic            13,912            14,375            14,506            top_signoff_14
top setup, hold                 +51.4, +7.0 ps    +11.1, +10.3 ps   +53.5, +8.6 ps    top_signoff_14
flat setup, hold                +41.3, +4.8 ps    +9.8, +4.6 ps     +33.9, +7.0 ps    own checks
top hold buffers                2,669             4,510             841               ``make tree-report``
top cell area                   4,986.2 um2       5,239.5 um2       4,955.8 um2       top_signoff_14
top SLVT share                  not recorded      28.1%             27.95%            own checks
top power                       244.16 mW         243.87 mW         244.24 mW         top_signoff_14
skew of ``clk``, all flops, SS  36.6 ps           39.6 ps           40.4 ps           ``make clock-trees``
==============================  ================  ================  ================  ====================

The top's own power fell from 6.57 to 6.51 mW. Each partition takes 0.05 mW
more, from the setup repair's aim of 15 ps (a layout with 5 ps read 29.67 mW and
+25.6 ps), so the top's total misses 1.3's figure by 0.37 mW. The skew of ``clk``
misses by 0.3 ps: the partitions' clock pins reach the aim 6.8 ps early to 7.2 ps
late, and later aims gave more skew. Both are listed in ``tb/pending``.

The layouts repeat exactly at a fixed thread count, and every stage of 1.4 runs
at 8 threads. To rebuild it from a clean checkout of 892ad18, with ``build/``
empty::

    make THREADS=8 SIGNOFF_FLAGS=--record signoff
    signoff run signoff/slp_part.toml --release -j 8 --out build/release/slp_part
    signoff run signoff/slp_top.toml --release -j 8 --out build/release/slp_top

Release 1.3
-----------

Release 1.3 is commit 2bc597e. The commits after it add run records, documents
and the pending list, none of which the build reads. Both levels keep 1.2's pins, pin order,
partition outline, top die and spare cells. What changed is the synthesis, so that
a metal-only ECO can be proved against its own synthesis (``runs/eco_synthesis_1.rst``;
floorplan notes, Synthesis by units; timing notes, Synthesis margin):

- each level is synthesized by units, every unit of its top module and the MAC
  array's lanes built once with the ports of its text, and an ECO's synthesis
  takes the release's unit borders, so that a patch rebuilds only its units;
- the floorplans hold the released outline and place every signal pin from the
  released pin list, which the pin step had moved with the new connections;
- the partition's route keeps the pin-edge strip freer for the pin nets and
  reroutes the nets that the router leaves in markers;
- the top is synthesized with 80 ps of setup uncertainty, repairs hold to 16 ps
  after global routing, and its reset synchronizers' multiplexer is a kit cell;
  the top's spine fences, which had held nothing since the scan swap re-created
  the flops, are gone.

Both ECOs are built by make from ``eco/`` and are SIGNOFF PASS in full (Metal-only
ECO below). The released GDS and views are the base's, not the ECOs'.

``make signoff`` ran from a clean checkout of e10f0f3 with ``build/`` empty
(part_signoff_10, top_signoff_11, eco_part_1). The top failed its crossing check
there, and after the synchronizer's fix (2bc597e) the same build folder was
brought up to date: the top was synthesized and laid out again at 7 threads, and
its whole run (top_signoff_12) and its ECO's (eco_top_1) followed; the partition's
files were unchanged. The release runs of both levels are on 2bc597e
(``runs/release_5.rst``). Against 1.2:

============================  ========================  ================  ===============
figure                        1.2                       1.3               run
============================  ========================  ================  ===============
partition cells               17,009                    17,146            part_signoff_10
partition setup, hold         +44.1, +4.8 ps            +33.2, +3.6 ps    part_signoff_10
partition power, static drop  29.71 mW, 0.571%          29.66 mW, 0.536%  part_signoff_10
top cells, own logic          13,912                    14,375            top_signoff_12
top setup, hold               +51.4, +7.0 ps            +11.1, +10.3 ps   top_signoff_12
top hold buffers              2,669                     4,510             top_signoff_12
top cell area                 4,986.2 um2               5,239.5 um2       top_signoff_12
top power                     244.16 mW                 243.87 mW         top_signoff_12
partition ECO                 equiv fails (trial)       SIGNOFF PASS      eco_part_1
top ECO                       seven items pass (trial)  SIGNOFF PASS      eco_top_1
============================  ========================  ================  ===============

These misses of 1.2's figures are listed in ``tb/pending`` with their causes. The
layouts repeat exactly at a fixed thread count, and release 1.3's partition was
laid out at 8 threads and its top at 7. To rebuild it from a clean checkout of
2bc597e, with ``build/`` empty::

    make THREADS=8 synth-part place-part route-part gds-part views-part handoff
    make THREADS=7 SIGNOFF_FLAGS=--record signoff
    signoff run signoff/slp_part.toml --release -j 8 --out build/release/slp_part
    signoff run signoff/slp_top.toml --release -j 8 --out build/release/slp_top

Release 1.2
-----------

Release 1.2 is commit 97a287a. Its design, constraints and flow are those of
commit fdee70a; the commits between them add run records, documents and the
top ECO trial's change list, none of which the build reads. The RTL, both
levels' pins and pin order, the die, the partition's outline and layout, and
the spare cells' mix, count and reach are those of 1.1. What changed is the
plan of the top's clock tree, at the cause that ``runs/tree_1.rst`` found for
1.1's lost margin (timing notes, Top clock tree):

- the tree of ``clk`` is built for balance alone, so the scaler's gated
  registers no longer come after the registers that feed them;
- each partition's views carry the mean clock latency of its flops, and the
  clock tree stage puts delay cells before each partition's clock pin until its
  flops stand 6 ps before the mean of the top's registers, where the tree
  builder had left them 16 to 29 ps early and 24 ps apart;
- the hold repair pads only the ends that miss its 12 ps margin, and the setup
  repair aims 60 ps past the clock.

Against 1.1 this gained +49.8 ps of setup (+51.4 ps), +6.5 ps of hold (+7.0
ps), 2,390 fewer hold buffers (2,669, under 1.0's 3,379), 312 um2 of cell area
(4,986.2 um2, under 1.0's figure with the spares added), 0.1 mW (244.16 mW) and
19.3 ps of clock skew over all flops (36.6 ps), and the flat check reads +41.3
and +4.8 ps. ``make tree-report`` lists the hold buffers by start and end group
(``doc/reports/top_tree.txt``) and fails above 3,379. The release runs of both
levels on 97a287a are SIGNOFF PASS (``runs/release_4.rst``). It is rebuilt from
a clean checkout of 97a287a with ``build/`` empty by the same three commands as 1.1 (below);
``make signoff`` took 58 minutes at 8 threads (top_signoff_10).

Release 1.1
-----------

Release 1.1 is commit eb6f982. Its design, constraints and flow are those of
commit a091b23. The commits between them add run records, documents, the
excerpt script and the metal-only ECO stage with its make targets, sign-off
variants and cases, none of which the build reads. It adds spare cells to both
levels (specification, Floorplan, Spare cells): 25 clusters in the partition
and 39 at the top, placed before global placement and fixed. The RTL, the
partition's outline, pins and pin order, and the top's die and pins are those
of 1.0. The release runs of both levels on eb6f982 are SIGNOFF PASS
(``runs/release_3.rst``). To rebuild it from a clean checkout of eb6f982, with
``build/`` empty::

    make THREADS=8 SIGNOFF_FLAGS=--record signoff
    signoff run signoff/slp_part.toml --release -j 8 --out build/release/slp_part
    signoff run signoff/slp_top.toml --release -j 8 --out build/release/slp_top

``make signoff`` builds both levels, runs the whole sign-off of each, writes the
chip top's files into ``build/handoff/`` (listed in the integration notes),
compares both levels' pins with ``doc/pins/``, and runs the project's own checks.
It took 63 minutes at 8 threads on the machine of that time (top_signoff_9).
At 8 threads the layouts repeat exactly: the clean build gave the final DEFs
and GDS of the working build bit for bit, and a clean build of 1.0 and 1.1 on
a later machine gave their tops' recorded cell areas again (``runs/tree_1.rst``).

Release 1.0
-----------

Release 1.0 is commit 74708b6, without spare cells. Its design, constraints
and flow are those of commit e6b8c2c, and its release runs are SIGNOFF PASS
(``runs/release_2.rst``). It is rebuilt the same way from a clean checkout of
74708b6.

Metal-only ECO
--------------

A metal-only change is three files in ``eco/`` for each level: the RTL patch, a
test patch with a bench case that checks the changed behaviour and fails on
the unpatched RTL, and the change list of spare connections and cuts on the
release's routed database. ``make signoff-eco-part`` and ``make signoff-eco-top``
apply the patches to a copy under ``build/eco/LEVEL/``, synthesize it with the
release's unit borders, check that only the patched units changed, run the
metal-only stage, write the GDS, parasitics and views, and run the ECO's
sign-off variant (``signoff/slp_part_eco.toml``, ``slp_top_eco.toml``) with every
check, a ``[frozen]`` table and goals that hold every slack within 2 ps of the
release's whole run. The top's ECO carries the partition's patch and is laid
out on the partition ECO's views and GDS. ``make signoff`` runs both after the
release's levels. The integration notes (Metal-only changes) give the
procedure.

The ECOs of release 1.4 (``runs/release_6.rst``) follow those of 1.3
(``runs/eco_part_1.rst``, ``runs/eco_top_1.rst``), which superseded the trials of 1.1
and 1.2:

- partition: the BIST collar drops a compare issued with a clear, from six
  spares of cluster c09; SIGNOFF PASS (eco_part_3);
- top: a returned credit is counted a cycle later, through a register in the
  sequencer built from two spares of cluster c01, on the partition ECO's views;
  SIGNOFF PASS (eco_top_3). In 1.3 the register stood in the output FIFO ahead
  of ``credit_return``, and on 1.4's layout that placed the spare flop on the path
  from ``m_axis_tready``, whose slack then left the 2 ps window (eco_top_2).

The released GDS and views stay the base's, never an ECO's.

From release 1.5 on the top's RTL holds the top ECO's change, so ``make
signoff`` runs the partition's ECO only. The top ECO's patches, change list and
targets stay in the tree and run at commit 892ad18.

RTL freeze
----------

RTL freeze is declared at commit 8986187, the last commit that changed
``rtl/`` before it. Eight RTL changes followed, each with its reason:

- the partition's assertions wait for a held reset (922a868; the gate-level
  bench of top_signoff_2 failed from random start states);
- the TAP takes the BIST fail bits only under the synchronized done (69e54da;
  the crossing check of top_signoff_3);
- the output scaler sums the gain pieces in a stage of its own, one cycle more
  of latency, and the core and register-port resets enter their synchronizers
  as data (b1df9b1; setup -36.2 ps in the scaler and the crossing check's reset
  scheme in top_signoff_5);
- the ports take the synchronizer's release apart from the reset tree
  (2945d10; rst_n to s_axis_tready missed by 53 ps in capture, top_route_8);
- the reset synchronizers' test-mode multiplexer is a kit cell (ec7de9f; the
  crossing check of top_signoff_11, where the synthesis by units kept the raw
  reset's arm open with test_mode low);
- the register port and the BIST status keep their handshakes across a reset
  of one side, and the sequencer counts a returned credit through
  ``credit_late`` (6dd8d74; a bank swap performed twice, a lost request and
  MBIST_STAT reading done without fail bits, ``runs/reset_1.rst``, and release
  1.4's top ECO);
- the core performs a register write held across its reset once more after
  it (b34d9b5; an acknowledged BANK swap left BANK at 0 after a core reset,
  ``runs/reset_2.rst``);
- a CHANNEL write's column copy is due until issued, through a core reset
  (da1ed0d; a core reset between the two copies left bank 0 with two
  different copies of an element, ``runs/reset_3.rst``).
