# Uvularia-SLP

Uvularia-SLP is the symbol-level precoder of one 16-beam co-channel cluster of a
multibeam satellite gateway modulator. For every vector of 16 64APSK symbols it
runs eight iterations of projected gradient and sends out 16 precoded feed
samples, so that each beam's received signal lies inside the
constructive-interference region of its symbol. It takes one vector every 128
cycles at 1.0625 GHz in ASAP7. The top, `slp_top`, holds the mapper, the spine,
the sequencer, the output scaler, the register port, the TAP and the memory
BIST controller, and places eight copies of the hardened partition `slp_part`,
each with four complex multiply-accumulate lanes, the projection, the iterate
update and three SRAM macros.

![slp_top after routing, supply grid and fill left out (run top_signoff_14)](doc/images/slp_top.png)

**The design is signed off, as release 1.4.** Both levels are routed to GDS
with scan chains, clock trees and spare cells for metal-only changes, and each
level's metal-only ECO is built by make from `eco/` and signed off in full.
`make signoff` ran from a clean checkout of the release commit with `build/`
empty, at 8 threads, end to end: the whole runs part_signoff_12, top_signoff_14,
eco_part_3 and eco_top_3 are SIGNOFF PASS, and so are the release runs of both
levels (`runs/release_6.rst`). Both levels are synthesized by units, so that a
patch rebuilds only the units that it touches. Release 1.4 brings back the top's
margin, hold buffers and area that 1.3 had lost (Release 1.4 below). Two goals
of 1.3 are missed by small amounts, the skew of `clk` and the top's power, and
are listed in `tb/pending` with their causes. Neither is a sign-off check.

**RTL freeze** is declared at commit 8986187, the last commit that changed
`rtl/` before it. Five RTL changes followed, each with its reason:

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
  reset's arm open with test_mode low).

The die area that the partitions' 54% utilization and the planned outline give
is 68,413 um2. The top is one site narrower than twice its height, 369.846 x
184.95 um = 68,403 um2, to stay within that goal (specification, Floorplan, Die
area).

## Targets and results

Sign-off figures are those of the whole runs of the clean `make signoff` of
commit 892ad18 (part_signoff_12, top_signoff_14, eco_part_3, eco_top_3), whose
layouts equal those of the first clean run of 532c137 bit for bit, and the
release runs of release_6 agree with them. The project's own checks and the
clock tree report ran on the same files. The goals named "1.3 goal" are the
figures that release 1.4 was held to.

| target | limit | measured | run, commit |
|---|---|---|---|
| vector interval (bench) | 128 cycles | 128 | top_signoff_14, 892ad18 |
| latency, last input to last output beat | 320 cycles | 300 | top_signoff_14, 892ad18 |
| March C- on 24 macros | 20,000 cycles | 3,355 (bench, RTL) | top_signoff_14, 892ad18 |
| partition cells | 34,000 (planned 17,000; 1.3 goal: within 3% of 17,009) | 17,146 | part_signoff_12, 892ad18 |
| top cells, own logic | 28,000 (planned 14,000) | 14,506 | top_signoff_14, 892ad18 |
| spare cells | about 2% of the synthesized cells, every logic cell within 20 um of a whole cluster | 350 in 25 clusters (partition), 390 in 39 (top); reach 13.1 and 17.1 um | own checks, 892ad18 |
| SLVT share | 32% (1.3 goal at the top: 28.1%) | 17.4% part, 27.95% top (final netlists) | own checks, 892ad18 |
| partition starting utilization | 54% | 54.4% | own checks, 892ad18 |
| pins and pin order of both levels | those of 1.0 | 1,199 and 448 pins as in 1.0 | `scripts/pin_order.py --compare`, 892ad18 |
| scan chains | 300 flops, balanced within 2 | 16 chains of 252 to 253 (partition), 128 of 290 to 291 (top), flushed through the final netlists | own checks, 892ad18 |
| scan capture on the final top netlist | pass, and fails with a clock gate's enable stuck | agrees with the RTL in 46 patterns; both stuck gates seen | own checks, 892ad18 |
| die area | 68,413 um2 | 6,640.7 um2 partition, 68,403 um2 top | top_signoff_14, 892ad18 |
| partition setup and hold, all modes and corners | 0 ps (1.3 goal: at least +25 and +4.8 ps) | +35.3 ps, +7.0 ps | part_signoff_12, 892ad18 |
| partition power on the workload | 1.3 goal: at most 29.83 mW | 29.72 mW | part_signoff_12, 892ad18 |
| partition static drop | 0.6% | 0.542% | part_signoff_12, 892ad18 |
| partition routing, DRC, LVS, equivalence, rtl, crossings, gate-level bench | pass | pass | part_signoff_12, 892ad18 |
| partition coverage, lines and branches (own bench) | 90% | 96.7%, 95.7% | part_signoff_12, 892ad18 |
| top setup and hold, all modes and corners | 0 ps (1.3 goal: at least +25 and +5 ps) | +53.5 ps (SS), +8.6 ps (FF) | top_signoff_14, 892ad18 |
| flat setup and hold across the hierarchy | 0 ps (1.3 goal: at least +20 and +4 ps) | +33.9 ps, +7.0 ps | own checks, 892ad18 |
| top hold buffers (`scripts/top_tree.py`) | 1.3 goal: at most 1.2's 2,669 | 841 | `make tree-report`, 892ad18 |
| top cell area | 1.3 goal: at most 4,986.2 um2 | 4,955.8 um2 | top_signoff_14, 892ad18 |
| top power at TT on the workload | 1.3 goal: at most 243.87 mW | 244.24 mW (missed, `tb/pending`) | top_signoff_14, 892ad18 |
| skew of `clk` over all flops at SS (`doc/reports/clock_trees.txt`) | 1.3 goal: at most 40.1 ps | 40.4 ps (missed, `tb/pending`) | `make clock-trees`, 892ad18 |
| top static drop | 1.8% | 1.47% | top_signoff_14, 892ad18 |
| combined drop at 1.25 times the load | 3% | 2.37% VDD, 2.48% VSS | own checks, 892ad18 |
| top routing check, DRC (sampled windows), LVS, crossings | pass | pass | top_signoff_14, 892ad18 |
| RTL coverage of the top bench, lines and branches | 90% | 99.8%, 97.9% | top_signoff_14, 892ad18 |
| metal-only ECO of each level, signed off in full | pass, every slack within 2 ps of the release | pass at both levels | eco_part_3, eco_top_3 |

The skew of `clk` and the top's power miss 1.3's figures by 0.3 ps and 0.37 mW
and are listed in `tb/pending` with their causes.

## Releases

Releases are named by their commit. The repository holds no release tags.

### Release 1.4

Release 1.4 is commit 892ad18. It keeps 1.3's synthesis by units and its ECO
path, and brings back the top's margin, hold buffers and area at their causes
(`runs/hold_1.rst`; timing notes, Synthesis margin and Top clock tree; floorplan
notes, Scan):

- the top's synthesis bars the full adder `FAx1`, whose weak carry output took
  a buffer at every stage of the scaler's ripple sums in layout, and the 80 ps of
  synthesis-only setup uncertainty is gone;
- in each chain the flops behind one clock gate follow one another, and at the
  top each partition's share of the flops is cut into chains gate by gate, so
  that few shift links cross between the gates' subtrees;
- the top's hold repair aims at 10 ps, and the flow's constraints ask 6 ps more
  hold of the scan inputs and give `scan_en` the whole period;
- the partition's setup repair aims at 15 ps and its route's hold repair at 8 ps;
- the specification's latency table follows the RTL (300 cycles, as the bench
  measures), and its credit table gives the top ECO's bench case its window;
- the ECO change lists name 1.4's layouts, and the top's later credit is a
  register in the sequencer, behind `credit_return` (Metal-only ECO below).

RTL, pins, pin order, outlines, die and spare cells are those of 1.3.

| figure | 1.2 | 1.3 | 1.4 | run |
|---|---|---|---|---|
| partition setup, hold | +44.1, +4.8 ps | +33.2, +3.6 ps | +35.3, +7.0 ps | part_signoff_12 |
| partition power, static drop | 29.71 mW, 0.571% | 29.66 mW, 0.536% | 29.72 mW, 0.542% | part_signoff_12 |
| top cells, own logic | 13,912 | 14,375 | 14,506 | top_signoff_14 |
| top setup, hold | +51.4, +7.0 ps | +11.1, +10.3 ps | +53.5, +8.6 ps | top_signoff_14 |
| flat setup, hold | +41.3, +4.8 ps | +9.8, +4.6 ps | +33.9, +7.0 ps | own checks |
| top hold buffers | 2,669 | 4,510 | 841 | `make tree-report` |
| top cell area | 4,986.2 um2 | 5,239.5 um2 | 4,955.8 um2 | top_signoff_14 |
| top SLVT share | not recorded | 28.1% | 27.95% | own checks |
| top power | 244.16 mW | 243.87 mW | 244.24 mW | top_signoff_14 |
| skew of `clk`, all flops, SS | 36.6 ps | 39.6 ps | 40.4 ps | `make clock-trees` |

The top's own power fell from 6.57 to 6.51 mW. Each partition takes 0.05 mW
more, from the setup repair's aim of 15 ps (a layout with 5 ps read 29.67 mW and
+25.6 ps), so the top's total misses 1.3's figure by 0.37 mW. The skew of `clk`
misses by 0.3 ps: the partitions' clock pins reach the aim 6.8 ps early to 7.2 ps
late, and later aims gave more skew. Both are listed in `tb/pending`.

The layouts repeat exactly at a fixed thread count, and every stage of 1.4 runs
at 8 threads. To rebuild it from a clean checkout of 892ad18, with `build/`
empty:

```
make THREADS=8 SIGNOFF_FLAGS=--record signoff
signoff run signoff/slp_part.toml --release -j 8 --out build/release/slp_part
signoff run signoff/slp_top.toml --release -j 8 --out build/release/slp_top
```

### Release 1.3

Release 1.3 is commit 2bc597e. The commits after it add run records, documents
and the pending list, none of which the build reads. Both levels keep 1.2's pins, pin order,
partition outline, top die and spare cells. What changed is the synthesis, so that
a metal-only ECO can be proved against its own synthesis (`runs/eco_synthesis_1.rst`;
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

Both ECOs are built by make from `eco/` and are SIGNOFF PASS in full (Metal-only
ECO below). The released GDS and views are the base's, not the ECOs'.

`make signoff` ran from a clean checkout of e10f0f3 with `build/` empty
(part_signoff_10, top_signoff_11, eco_part_1). The top failed its crossing check
there, and after the synchronizer's fix (2bc597e) the same build folder was
brought up to date: the top was synthesized and laid out again at 7 threads, and
its whole run (top_signoff_12) and its ECO's (eco_top_1) followed; the partition's
files were unchanged. The release runs of both levels are on 2bc597e
(`runs/release_5.rst`). Against 1.2:

| figure | 1.2 | 1.3 | run |
|---|---|---|---|
| partition cells | 17,009 | 17,146 | part_signoff_10 |
| partition setup, hold | +44.1, +4.8 ps | +33.2, +3.6 ps | part_signoff_10 |
| partition power, static drop | 29.71 mW, 0.571% | 29.66 mW, 0.536% | part_signoff_10 |
| top cells, own logic | 13,912 | 14,375 | top_signoff_12 |
| top setup, hold | +51.4, +7.0 ps | +11.1, +10.3 ps | top_signoff_12 |
| top hold buffers | 2,669 | 4,510 | top_signoff_12 |
| top cell area | 4,986.2 um2 | 5,239.5 um2 | top_signoff_12 |
| top power | 244.16 mW | 243.87 mW | top_signoff_12 |
| partition ECO | equiv fails (trial) | SIGNOFF PASS | eco_part_1 |
| top ECO | seven items pass (trial) | SIGNOFF PASS | eco_top_1 |

These misses of 1.2's figures are listed in `tb/pending` with their causes. The
layouts repeat exactly at a fixed thread count, and release 1.3's partition was
laid out at 8 threads and its top at 7. To rebuild it from a clean checkout of
2bc597e, with `build/` empty:

```
make THREADS=8 synth-part place-part route-part gds-part views-part handoff
make THREADS=7 SIGNOFF_FLAGS=--record signoff
signoff run signoff/slp_part.toml --release -j 8 --out build/release/slp_part
signoff run signoff/slp_top.toml --release -j 8 --out build/release/slp_top
```

### Release 1.2

Release 1.2 is commit 97a287a. Its design, constraints and flow are those of
commit fdee70a; the commits between them add run records, documents and the
top ECO trial's change list, none of which the build reads. The RTL, both
levels' pins and pin order, the die, the partition's outline and layout, and
the spare cells' mix, count and reach are those of 1.1. What changed is the
plan of the top's clock tree, at the cause that `runs/tree_1.rst` found for
1.1's lost margin (timing notes, Top clock tree):

- the tree of `clk` is built for balance alone, so the scaler's gated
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
and +4.8 ps. `make tree-report` lists the hold buffers by start and end group
(`doc/reports/top_tree.txt`) and fails above 3,379. The release runs of both
levels on 97a287a are SIGNOFF PASS (`runs/release_4.rst`). It is rebuilt from
a clean checkout of 97a287a with `build/` empty by the same three commands as 1.1 (below);
`make signoff` took 58 minutes at 8 threads (top_signoff_10).

### Release 1.1

Release 1.1 is commit eb6f982. Its design, constraints and flow are those of
commit a091b23. The commits between them add run records, documents, the
excerpt script and the metal-only ECO stage with its make targets, sign-off
variants and cases, none of which the build reads. It adds spare cells to both
levels (specification, Floorplan, Spare cells): 25 clusters in the partition
and 39 at the top, placed before global placement and fixed. The RTL, the
partition's outline, pins and pin order, and the top's die and pins are those
of 1.0. The release runs of both levels on eb6f982 are SIGNOFF PASS
(`runs/release_3.rst`). To rebuild it from a clean checkout of eb6f982, with
`build/` empty:

```
make THREADS=8 SIGNOFF_FLAGS=--record signoff
signoff run signoff/slp_part.toml --release -j 8 --out build/release/slp_part
signoff run signoff/slp_top.toml --release -j 8 --out build/release/slp_top
```

`make signoff` builds both levels, runs the whole sign-off of each, writes the
chip top's files into `build/handoff/` (listed in `doc/integration.rst`),
compares both levels' pins with `doc/pins/`, and runs the project's own checks.
It took 63 minutes at 8 threads on the machine of that time (top_signoff_9).
At 8 threads the layouts repeat exactly: the clean build gave the final DEFs
and GDS of the working build bit for bit, and a clean build of 1.0 and 1.1 on
a later machine gave their tops' recorded cell areas again (`runs/tree_1.rst`).

### Release 1.0

Release 1.0 is commit 74708b6, without spare cells. Its design, constraints
and flow are those of commit e6b8c2c, and its release runs are SIGNOFF PASS
(`runs/release_2.rst`). It is rebuilt the same way from a clean checkout of
74708b6.

### Metal-only ECO

A metal-only change is three files in `eco/` for each level: the RTL patch, a
test patch with a bench case that checks the changed behaviour and fails on
the unpatched RTL, and the change list of spare connections and cuts on the
release's routed database. `make signoff-eco-part` and `make signoff-eco-top`
apply the patches to a copy under `build/eco/LEVEL/`, synthesize it with the
release's unit borders, check that only the patched units changed, run the
metal-only stage, write the GDS, parasitics and views, and run the ECO's
sign-off variant (`signoff/slp_part_eco.toml`, `slp_top_eco.toml`) with every
check, a `[frozen]` table and goals that hold every slack within 2 ps of the
release's whole run. The top's ECO carries the partition's patch and is laid
out on the partition ECO's views and GDS. `make signoff` runs both after the
release's levels. The integration notes (Metal-only changes) give the
procedure.

The ECOs of release 1.4 (`runs/release_6.rst`) follow those of 1.3
(`runs/eco_part_1.rst`, `runs/eco_top_1.rst`), which superseded the trials of 1.1
and 1.2:

- partition: the BIST collar drops a compare issued with a clear, from six
  spares of cluster c09; SIGNOFF PASS (eco_part_3);
- top: a returned credit is counted a cycle later, through a register in the
  sequencer built from two spares of cluster c01, on the partition ECO's views;
  SIGNOFF PASS (eco_top_3). In 1.3 the register stood in the output FIFO ahead
  of `credit_return`, and on 1.4's layout that placed the spare flop on the path
  from `m_axis_tready`, whose slack then left the 2 ps window (eco_top_2).

The released GDS and views stay the base's, never an ECO's.

## Test

```
make ci
```

This runs the reference model's tests, the sign-off command's lock, design,
bench, coverage and mutant checks on both levels, synthesis of both levels, the
partition's layout through placement, the equivalence of the placed partition
with its RTL, the early sign-off of every level and the floorplan and scan check.
It ends with a line `N passed, N failed`.

`make signoff` builds both levels from a clean checkout to GDS, runs the
sign-off command on the partition, the top and both metal-only ECOs, writes the
chip top's views from the release's runs into `build/handoff/` (`make
handoff-final`), runs the project's own checks (`checks/run_all.py`) and ends
with the top's tree report, which fails above 1.2's 2,669 hold buffers. It runs
outside CI. From a clean checkout of 892ad18 it took 102 minutes at 8 threads
(release_6). `make pins` and `make clock-trees` write
the pin lists, the scan chain table and the clock tree report into `doc/` from
the same final files.

## Tools

The sign-off command `signoff` is required, with the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`. The tools that synthesize, lay out,
simulate and prove equivalence, their versions and the step that each runs are
listed in `tools/README.rst`.

| path | content |
|---|---|
| `doc/` | specification, interface, design review, timing, floorplan, model, verification, checks and integration notes; pin lists, chain table and clock tree report |
| `rtl/` | RTL of both levels |
| `models/` | behavioural models of the macros and the clock gate |
| `tb/`, `tests/` | testbench and its data |
| `model/` | reference model |
| `constraints/` | constraints by level and mode |
| `flow/`, `scripts/` | layout scripts and settings, floorplan check |
| `checks/` | the project's own sign-off checks |
| `tools/` | tool commands, synthesis script and equivalence set-up |
| `signoff/`, `design.json`, `designs/` | sign-off configuration, limits and bump feed points |
| `runs/` | run table and records |
