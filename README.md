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

![slp_top after routing, supply grid and fill left out (run top_signoff_8)](doc/images/slp_top.png)

**The design is signed off.** Both levels are routed to GDS with scan chains
and clock trees, and the sign-off command passes on both: the whole runs
part_signoff_7 and top_signoff_8, made by `make signoff` from a clean checkout
of commit e6b8c2c, are SIGNOFF PASS, and so are the release runs of both
levels (`runs/release_2.rst`). All ten of the project's own checks pass on the
final files, and each is still seen to fail on its bad cases. Nothing is open,
so there is no `signoff/pending`. Release 1.0 is made (Release 1.0 below).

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

Sign-off figures are those of the release runs (release_2) at commit 74708b6,
which read the layouts that `make signoff` built from commit e6b8c2c; the
whole runs part_signoff_7 and top_signoff_8 gave the same figures. The project's
own checks ran at the end of that `make signoff`.

| target | limit | measured | run, commit |
|---|---|---|---|
| vector interval (bench) | 128 cycles | 128 | release_2, 74708b6 |
| latency, last input to last output beat | 320 cycles | 300 | release_2, 74708b6 |
| March C- on 24 macros | 20,000 cycles | 3,355 (bench, RTL); 3,340 (final netlist) | release_2, 74708b6; own checks on top_signoff_8, e6b8c2c |
| partition cells | 34,000 (planned 17,000) | 17,009 | release_2, 74708b6 |
| top cells, own logic | 28,000 (planned 14,000) | 13,912 | release_2, 74708b6 |
| SLVT share | 32% | 9.5% part, 23.9% top (final netlists) | own checks on top_signoff_8, e6b8c2c |
| partition starting utilization | 54% | 53.95% | own checks on top_signoff_8, e6b8c2c |
| channels between partitions | 12 um | 8.2 to 8.6 um | own checks on top_signoff_8, e6b8c2c |
| scan chains | 300 flops, balanced within 2 | 128 chains of 282 to 283, flushed through the final netlists | own checks on top_signoff_8, e6b8c2c |
| scan capture on the final top netlist | pass, and fails with a clock gate's enable stuck | agrees with the RTL in 46 patterns; both stuck gates seen | own checks on top_signoff_8, e6b8c2c |
| spine hop | 4 cycles | 3 (partitions 0-3), 4 (4-7) | RTL assertions in every bench run; own checks on top_signoff_8, e6b8c2c |
| die area | 68,413 um2 | 6,640.7 um2 partition, 68,403 um2 top | release_2, 74708b6 |
| partition setup and hold, all modes and corners | 0 ps | +25.5 ps, +5.1 ps | release_2, 74708b6 |
| partition static drop | 0.6% | 0.596% VDD, 0.557% VSS | release_2, 74708b6 |
| partition routing, DRC, LVS, equivalence, rtl, crossings, gate-level bench | pass | pass | release_2, 74708b6 |
| partition coverage, lines and branches (own bench) | 90% | 96.7%, 95.7% | release_2, 74708b6 |
| mutants caught, partition | 26 of 30, 14 of 20 | 30, 17 | release_2, 74708b6 |
| top setup and hold, all modes and corners | 0 ps | +39.8 ps, +6.6 ps | release_2, 74708b6 |
| flat setup and hold across the hierarchy | 0 ps | +24.4 ps, +5.0 ps | own checks on top_signoff_8, e6b8c2c |
| top static drop | 1.8% | 1.36% VDD, 1.48% VSS | release_2, 74708b6 |
| combined drop at 1.25 times the load | 3% | 2.45% VDD, 2.54% VSS | own checks on top_signoff_8, e6b8c2c |
| top routing check, DRC (sampled windows), LVS | pass | pass, pass (0 markers), pass | release_2, 74708b6 |
| top equivalence, rtl, crossings, gate-level bench, clocks, constraints | pass | pass | release_2, 74708b6 |
| RTL coverage of the top bench, lines and branches | 90% | 99.8%, 98.0% | release_2, 74708b6 |
| mutants caught, top | 26 of 30, 14 of 20 | 29, 17 | release_2, 74708b6 |

The run records are in `runs/`, and `runs/runs.csv` has one row a run.

## Release 1.0

Release 1.0 is commit 74708b6 (tag `release-1.0`). Its design, constraints
and flow are those of commit e6b8c2c; the commits between them add run records
and documents only. The release
runs of both levels on that commit are SIGNOFF PASS (`runs/release_2.rst`).
To rebuild it from a clean checkout of 74708b6, with `build/` empty:

```
make THREADS=8 signoff
signoff run signoff/slp_part.toml --release -j 8 --out build/release/slp_part
signoff run signoff/slp_top.toml --release -j 8 --out build/release/slp_top
```

`make signoff` builds both levels, runs the whole sign-off of each and the
project's own checks, and writes the chip top's files into `build/handoff/`
(listed in `doc/integration.rst`). At 8 threads the layouts repeat exactly: the
clean build of top_signoff_8 gave the final DEFs and GDS of the working build
bit for bit.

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
project's own checks (`checks/run_all.py`). It runs outside CI and took 53
minutes at 8 threads (top_signoff_8). `make pins` and `make clock-trees` write the pin lists, the scan chain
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
