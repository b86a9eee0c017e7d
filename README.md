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

![slp_top after routing (run top_route_2)](doc/images/slp_top.png)

**The design is not signed off.** Both levels have been routed to GDS and the
partition has had two whole sign-off runs and the top one (stopped before its
last checks); every open item stands in `signoff/pending` with its figure.

**RTL freeze** is declared at commit 8986187, the last commit that changed
`rtl/`. From here an RTL change needs a reason from a report, a review or a
failing test; the open one is the top's gate-level bench failure in
top_signoff_2. The die area that the partitions' 54% utilization and the planned
outline give is 369.90 x 184.95 um = 68,413 um2, derived in the specification
(Floorplan, Die area).

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| vector interval (bench) | 128 cycles | 128.00 | bench workload, ff11238 |
| latency, last input to last output beat | 320 cycles | 299 | bench latency, ff11238 |
| March C- on 24 macros | 20,000 cycles | 3,355 (bench, RTL); 3,340 (netlist check, placed) | bench mbist; checks/run_all.py on placement |
| partition cells | 50,000 (planned 25,000) | 17,009 | synthesis, ff11238 |
| top cells, own logic | 30,000 (planned 15,000) | 13,772 | synthesis, ff11238 |
| SLVT share | 32% | 13.7% part, 3.7% top (synthesis); 18.7%, 8.3% placed | synthesis; own check on part_place_1, top_place_1 |
| partition starting utilization | 54% | 53.9% | part_place_1 |
| channels between partitions | 12 um | 8.0 to 8.4 um | top_place_1 |
| scan chains | 300 flops, balanced within 2 | 128 chains of 281 to 282 | top_place_1 |
| spine hop | 4 cycles | 3 (partitions 0-3), 4 (4-7) | RTL assertions, every bench run |
| partition setup, all modes and corners | 0 ps | +35.8 ps | part_signoff_2 |
| partition hold, all modes and corners | 0 ps | +5.0 ps | part_signoff_2 |
| top setup, func SS | 0 ps | -256 ps | top_signoff_2 |
| top hold, shift | 0 ps | -239 ps | top_signoff_2 |
| partition static drop | 0.6% | 0.49% VDD, 0.46% VSS (ir check alone on the M5 grid of part_route_4); 1.68%, 1.62% on the first grid | part_route_4, 313936d; part_signoff_2 |
| top static drop | 1.8% | not yet measured | |
| die area | 68,413 um2 (derived) | 68,413 um2 | top floorplan of rebuild_1 |
| partition routing, DRC, LVS, equivalence, crossings, gate-level bench | pass | pass | part_signoff_2 |
| top router markers | 0 | 245 (top_route_1); 18,830 at sign-off for the top routed against placed views | top_route_1; top_signoff_2 |
| RTL coverage, lines and branches | 90% | 99.8%, 97.7% | signoff function run, top |
| mutants caught, top | 26 of 30, 14 of 20 | 29, 18 | doc/verification.rst |
| mutants caught, partition | 26 of 30, 14 of 20 | 29, 11 | doc/verification.rst |

The run records are in `runs/`, and `runs/runs.csv` has one row a run.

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
sign-off command on the partition and then the top, and runs the project's own
checks (`checks/run_all.py`). It runs outside CI and takes several hours.

## Tools

The sign-off command `signoff` is required, with the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`. The tools that synthesize, lay out,
simulate and prove equivalence, their versions and the step that each runs are
listed in `tools/README.rst`.

| path | content |
|---|---|
| `doc/` | specification, interface, design review, timing, floorplan, model, verification and checks notes |
| `rtl/` | RTL of both levels |
| `models/` | behavioural models of the macros and the clock gate |
| `tb/`, `tests/` | testbench and its data |
| `model/` | reference model |
| `constraints/` | constraints by level and mode |
| `flow/`, `scripts/` | layout scripts and settings, floorplan check |
| `checks/` | the project's own sign-off checks |
| `tools/` | tool commands, synthesis script and equivalence set-up |
| `signoff/`, `design.json`, `designs/` | sign-off configuration and open items |
| `runs/` | run table and records |
