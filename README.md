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

![slp_top after routing, supply grid and fill left out (run top_signoff_10)](doc/images/slp_top.png)

**The design is signed off, as release 1.2.** Both levels are routed to GDS
with scan chains, clock trees and spare cells for metal-only changes, and the
sign-off command passes on both: the whole runs part_signoff_9 and
top_signoff_10, made by `make signoff` from a clean checkout of commit fdee70a,
are SIGNOFF PASS, and so are the release runs of both levels
(`runs/release_4.rst`). All eleven of the project's own checks pass on the
final files, and each is still seen to fail on its bad cases. Nothing of the
sign-off is open, so there is no `signoff/pending`. Release 1.2 gives the top
back the timing margin, hold buffers and area that 1.1 lost with its spare
cells, by a new plan for the top's clock tree (Release 1.2 below). The
metal-only ECO stage has been tried on each level: the top's trial passes every
item that it was run for, and the partition's trial fails the equivalence
check (Metal-only ECO below).

**RTL freeze** is declared at commit 8986187, the last commit that changed
`rtl/` before it. Four RTL changes followed, each with its reason:

- the partition's assertions wait for a held reset (922a868; the gate-level
  bench of top_signoff_2 failed from random start states);
- the TAP takes the BIST fail bits only under the synchronized done (69e54da;
  the crossing check of top_signoff_3);
- the output scaler sums the gain pieces in a stage of its own, one cycle more
  of latency, and the core and register-port resets enter their synchronizers
  as data (b1df9b1; setup -36.2 ps in the scaler and the crossing check's reset
  scheme in top_signoff_5);
- the ports take the synchronizer's release apart from the reset tree
  (2945d10; rst_n to s_axis_tready missed by 53 ps in capture, top_route_8).

The die area that the partitions' 54% utilization and the planned outline give
is 68,413 um2. The top is one site narrower than twice its height, 369.846 x
184.95 um = 68,403 um2, to stay within that goal (specification, Floorplan, Die
area).

## Targets and results

Sign-off figures are those of the release runs (release_4) at commit 97a287a,
which read the layouts that `make signoff` built from commit fdee70a; the
whole runs part_signoff_9 and top_signoff_10 gave the same figures. The
project's own checks ran at the end of that `make signoff`, and
`make tree-report` and `make clock-trees` on its files.

| target | limit | measured | run, commit |
|---|---|---|---|
| vector interval (bench) | 128 cycles | 128 | release_4, 97a287a |
| latency, last input to last output beat | 320 cycles | 300 | release_4, 97a287a |
| March C- on 24 macros | 20,000 cycles | 3,355 (bench, RTL); 3,340 (final netlist) | release_4, 97a287a; own checks on top_signoff_10, fdee70a |
| partition cells | 34,000 (planned 17,000) | 17,009 | release_4, 97a287a |
| top cells, own logic | 28,000 (planned 14,000) | 13,912 | release_4, 97a287a |
| spare cells | about 2% of the synthesized cells, every logic cell within 20 um of a whole cluster | 350 in 25 clusters (partition), 390 in 39 (top); reach 13.0 and 17.1 um | own checks on top_signoff_10, fdee70a |
| SLVT share | 32% | 12.7% part, 29.1% top (final netlists) | own checks on top_signoff_10, fdee70a |
| partition starting utilization | 54% | 53.95% (spares not counted) | own checks on top_signoff_10, fdee70a |
| channels between partitions | 12 um | 8.2 to 8.6 um | own checks on top_signoff_10, fdee70a |
| pins and pin order of both levels | those of 1.0 | 1,199 and 448 pins as in 1.0 | `make signoff` of top_signoff_10, fdee70a |
| scan chains | 300 flops, balanced within 2 | 128 chains of 282 to 283, flushed through the final netlists | own checks on top_signoff_10, fdee70a |
| scan capture on the final top netlist | pass, and fails with a clock gate's enable stuck | agrees with the RTL in 46 patterns; both stuck gates seen | own checks on top_signoff_10, fdee70a |
| spine hop | 4 cycles | 3 (partitions 0-3), 4 (4-7) | RTL assertions in every bench run; own checks on top_signoff_10, fdee70a |
| die area | 68,413 um2 | 6,640.7 um2 partition, 68,403 um2 top | release_4, 97a287a |
| partition setup and hold, all modes and corners | 0 ps | +44.1 ps, +4.8 ps | release_4, 97a287a |
| partition static drop | 0.6% | 0.571% VDD, 0.537% VSS | release_4, 97a287a |
| partition routing, DRC, LVS, equivalence, rtl, crossings, gate-level bench | pass | pass | release_4, 97a287a |
| partition coverage, lines and branches (own bench) | 90% | 96.7%, 95.7% | release_4, 97a287a |
| mutants caught, partition | 26 of 30, 14 of 20 | 30, 17 | release_4, 97a287a |
| top setup and hold, all modes and corners | 0 ps (1.2 goal: at least +25 and +5 ps) | +51.4 ps (SS), +7.0 ps (FF; +21.2 ps at SS) | release_4, 97a287a |
| flat setup and hold across the hierarchy | 0 ps (1.2 goal: at least +20 and +4 ps) | +41.3 ps, +4.8 ps | own checks on top_signoff_10, fdee70a |
| top hold buffers (`scripts/top_tree.py`) | 1.2 goal: at most 1.0's 3,379 | 2,669 | `make tree-report` of top_signoff_10, fdee70a |
| top cell area | 1.2 goal: at most 1.0's 5,038.9 um2 plus 57.4 um2 of spares | 4,986.2 um2 | release_4, 97a287a |
| top power at TT on the workload | 1.2 goal: at most 1.1's 244.26 mW | 244.16 mW | release_4, 97a287a |
| skew of `clk` over all flops at SS (`doc/reports/clock_trees.txt`) | 1.2 goal: at most 40.1 ps | 36.6 ps | `make clock-trees` on top_signoff_10, fdee70a |
| top static drop | 1.8% | 1.36% VDD, 1.47% VSS | release_4, 97a287a |
| combined drop at 1.25 times the load | 3% | 2.41% VDD, 2.51% VSS | own checks on top_signoff_10, fdee70a |
| top routing check, DRC (sampled windows), LVS | pass | pass, pass (0 markers), pass | release_4, 97a287a |
| top equivalence, rtl, crossings, gate-level bench, clocks, constraints | pass | pass | release_4, 97a287a |
| RTL coverage of the top bench, lines and branches | 90% | 99.8%, 98.0% | release_4, 97a287a |
| mutants caught, top | 26 of 30, 14 of 20 | 29, 17 | release_4, 97a287a |

In 1.1 the top's margins had fallen to +1.6 ps of setup and +0.5 ps of hold;
1.2 brings them to +51.4 and +7.0 ps, with 2,390 fewer hold buffers than 1.1
(`runs/tree_1.rst`). The top's SLVT share rose from 22.4% to 29.1%, within its
limit, since its setup repair now aims 60 ps past the clock. The flat check's
worst hold, +4.8 ps at FF, lies inside a partition (`u_part7/u_update`), as
the partition's own +4.8 ps.

The run records are in `runs/`, and `runs/runs.csv` has one row a run.

## Releases

Releases are named by their commit. The repository holds no release tags.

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

`make metal-eco-part` and `make metal-eco-top` take a level's routed database
and a change list of spare connections and cuts (`ECO_CHANGES`), refuse any
change that would add, move or resize a cell, reroute the touched nets with the
fill left in place, and write the layout, GDS, parasitics and views into
`build/eco/LEVEL/`. `signoff/slp_part_eco.toml` and `slp_top_eco.toml` judge
the result, with `[frozen]` keeping base layers, pins, pin order and outline of
the release's routed DEF. The floorplan and integration notes give the change
list and the procedure. The trials, each an RTL patch and a change list in
`tests/cases/eco/`, applied in a scratch copy and never on this branch:

- top (`runs/eco_trial_top_3.rst`, on release 1.2's routed top, and
  `runs/eco_trial_top_2.rst` on 1.1's): frozen, equiv, rtl, slack, routing,
  drc and lvs pass;
- partition (`runs/eco_trial_part_1.rst`, on the partition of spares_1, which
  1.1 carries unchanged): frozen, rtl, slack, routing, drc and lvs pass, and
  equiv fails with 38 lane 0 product registers undecided, which the change
  does not touch. The patched RTL's synthesis built those multipliers
  differently from the released netlist. This item is open.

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
sign-off command on the partition and then the top, writes the chip top's views
from those runs into `build/handoff/` (`make handoff-final`), and runs the
project's own checks (`checks/run_all.py`). It runs outside CI and took 63
minutes at 8 threads (top_signoff_9). `make pins` and `make clock-trees` write the pin lists, the scan chain
table and the clock tree report into `doc/` from the same final files.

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
