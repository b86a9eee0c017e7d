# Uvularia-SLP

Uvularia-SLP is the symbol-level precoder of one 16-beam co-channel cluster of a
multibeam satellite gateway modulator. For every vector of 16 64APSK symbols it
runs eight iterations of projected gradient and sends out 16 precoded feed
samples, which move each beam's received signal toward the
constructive-interference region of its symbol. The iterations reach the regions
only on a well-conditioned channel with a step size set for it, and the reset
step leaves even an identity channel 10% short. The block takes one vector every
128 cycles at 1.0625 GHz in ASAP7. The top, `slp_top`, holds the mapper, the
spine, the sequencer, the output scaler, the register port, the TAP and the
memory BIST controller, and places eight copies of the hardened partition
`slp_part`, each with four complex multiply-accumulate lanes, the projection,
the iterate update and three SRAM macros.

![slp_top after routing, supply grid and fill left out (run top_signoff_20)](doc/images/slp_top.png)

**The design is signed off, as release 1.7 (commit d3c0bfd).** Both levels are
routed to GDS with scan chains, clock trees and spare cells for metal-only
changes. In release 1.7 a CHANNEL write that a core reset splits between its
two copies lands whole in one bank, with one acknowledge (`runs/reset_3.rst`),
and the top is laid out again; the partition's files are 1.4's. The whole
runs of both levels and the partition's metal-only ECO are SIGNOFF PASS in
`make signoff` from a clean checkout of the release commit with `build/` empty
at 8 threads, and so are the release runs of both levels on that build
(`runs/release_9.rst`).

Releases with their rebuild commands, the metal-only ECO and the RTL changes
since the freeze (commit 8986187) are in the [Uvularia-SLP release notes](doc/releases.rst).
The top's metal-only ECO of release 1.4 runs at commit 892ad18 only.

## Targets and results

### Base grade, 1.0625 GHz

Figures are those of the whole runs part_signoff_16 and top_signoff_20 of the
clean build, with the project's own checks and the clock tree report run on
the same files. A "1.3 goal" is a figure that release 1.4 was
held to, kept here beside the limit.

| target | limit | measured | run |
|---|---|---|---|
| vector interval (bench) | 128 cycles | 128 | top_signoff_20 |
| latency, last input to last output beat | 320 cycles | 300 | top_signoff_20 |
| March C- on 24 macros | 20,000 cycles | 3,355 (bench, RTL), 3,340 (final netlist) | top_signoff_20, own checks |
| partition cells | 34,000 (planned 17,000; 1.3 goal: within 3% of 17,009) | 17,146 | part_signoff_16 |
| top cells, own logic | 28,000 (planned 14,000) | 14,543 | top_signoff_20 |
| spare cells | about 2% of the synthesized cells, every logic cell within 20 um of a whole cluster | 350 in 25 clusters (partition), 390 in 39 (top); reach 13.1 and 17.1 um | own checks |
| SLVT share | 32% (1.3 goal at the top: 28.1%) | 17.4% part, 27.42% top (final netlists) | own checks |
| partition starting utilization | 54% | 54.4% | own checks |
| pins and pin order of both levels | those of 1.0 | 1,199 and 448 pins as in 1.0 | `scripts/pin_order.py --compare` |
| scan chains | 300 flops, balanced within 2 | 16 chains of 252 to 253 (partition), 128 of 290 to 291 (top), flushed through the final netlists; `doc/pins/slp_top_chains.csv` as the netlists give it | own checks, `scripts/scan_chains.py --compare` |
| scan capture on the final top netlist | pass, and fails with a clock gate's enable stuck | agrees with the RTL in 46 patterns; both stuck gates seen | own checks |
| die area | 68,413 um2 | 6,640.7 um2 partition, 68,403 um2 top | top_signoff_20 |
| partition setup and hold, all modes and corners | 0 ps (1.3 goal: at least +25 and +4.8 ps) | +35.3 ps, +7.0 ps | part_signoff_16 |
| partition power on the workload | 1.3 goal: at most 29.83 mW | 29.72 mW | part_signoff_16 |
| partition static drop | 0.6% | 0.542% | part_signoff_16 |
| partition routing, DRC, LVS, equivalence, rtl, crossings, gate-level bench | pass | pass | part_signoff_16 |
| partition coverage, lines and branches (own bench) | 90% | 96.7%, 95.7% | part_signoff_16 |
| top setup and hold, all modes and corners | 0 ps (1.3 goal: at least +25 and +5 ps) | +66.0 ps (SS), +7.14 ps (FF) | top_signoff_20 |
| flat setup and hold across the hierarchy | 0 ps (1.3 goal: at least +20 and +4 ps) | +33.9 ps, +7.0 ps | own checks |
| top hold buffers (`scripts/top_tree.py`) | 1.3 goal: at most 1.2's 2,669 | 1,022 | `make tree-report` |
| top cell area | 1.3 goal: at most 4,986.2 um2 | 4,947.5 um2 | top_signoff_20 |
| top power at TT on the workload | 1.3 goal: at most 243.87 mW | 244.10 mW (missed, `tb/pending`) | top_signoff_20 |
| skew of `clk` over all flops at SS (`doc/reports/clock_trees.txt`) | 1.3 goal: at most 40.1 ps | 44.8 ps (missed, `tb/pending`) | `make clock-trees` |
| top static drop | 1.8% | 1.47% | top_signoff_20 |
| combined drop at 1.25 times the load | 3% | 2.37% VDD, 2.48% VSS | own checks |
| top routing check, DRC (sampled windows), LVS, crossings | pass | pass | top_signoff_20 |
| RTL coverage of the top bench, lines and branches | 90% | 99.8%, 98.0% | top_signoff_20 |
| metal-only ECO of the partition, signed off in full | pass, every slack within 2 ps of the release | pass | eco_part_6 |

Two 1.3 goals are missed, each listed in `tb/pending` with its figure: the
top's power and the skew of `clk`. No attempt was made on them for release
1.7. Neither is a sign-off check.

### Speed grade, 1.125 GHz

The grade is release 1.7's RTL, outline and pins at a core period of 888.889
ps, built by `make GRADE=1125` (`runs/grade_1.rst` to `runs/grade_4.rst`). Its
figures are those of the whole runs part_1125_signoff_3 and top_1125_signoff_7
in the working build, with the project's own checks and the reports run on
their files. The partition's files are those of part_1125_signoff_3, whose
RTL release 1.7 did not change, and the top was laid out from release 1.7's
RTL. No clean build of the grade has run, so the grade is not released.

| target | limit | 1.7 (1.0625 GHz) | grade (1.125 GHz) | run |
|---|---|---|---|---|
| sign-off, both levels | SIGNOFF PASS under the grade's limits | pass | pass | part_1125_signoff_3, top_1125_signoff_7 |
| partition setup, hold | 0 ps | +35.3, +7.0 ps | +30.5, +7.7 ps | part_1125_signoff_3 |
| top setup, hold | 0 ps | +66.0, +7.14 ps | +89.8, +9.67 ps | top_1125_signoff_7 |
| flat setup (SS), hold (FF), every mode | 0 ps | +33.9, +7.0 ps | +30.5, +7.7 ps | own checks |
| SLVT share | 32% at each level | 17.4% part, 27.42% top | 17.38% part, 29.86% top | own checks |
| scan chains, flushed through the final netlists | 300 flops, balanced within 2 | 252 to 253, 290 to 291 | 252 to 253, 290 to 291 | own checks |
| March C- on 24 macros, final netlist | 20,000 cycles | 3,340 | 3,340 | own checks |
| combined drop at 1.25 times the grade's power | 3% a rail | 2.37% VDD, 2.48% VSS | 2.49% VDD, 2.60% VSS | own checks |
| pins and pin order | those of 1.0 | as in 1.0 | as in 1.0 | `scripts/pin_order.py --compare` |
| partition power, cells, cell area | report | 29.72 mW, 17,146, 3,643.9 um2 | 31.50 mW, 17,430, 3,678.8 um2 | part_1125_signoff_3 |
| partition skew of `clk` at SS, static drop | report | 30.3 ps, 0.542% | 29.1 ps, 0.557% | `make clock-trees`, part_1125_signoff_3 |
| top power, cells, cell area | report | 244.10 mW, 14,543, 4,947.5 um2 | 258.97 mW, 14,516, 4,995.0 um2 | top_1125_signoff_7 |
| top hold buffers, skew of `clk` over all flops at SS | report | 1,022, 44.8 ps | 1,009, 41.6 ps | `make tree-report`, `make clock-trees` |
| partition starting utilization | 54% within 1 point | 54.4% | 55.05% (missed, `tb/pending`) | own checks |

The grade's partition netlist is 1.1% larger than the base grade's in the same
outline, so the floorplan check's starting utilization misses its figure, which
the specification derives for the base grade. The grade's scan chain table is
not written: `doc/pins/slp_top_chains.csv` is the base grade's.

## Build and test

```
make ci
```

This runs the reference model's tests, the sign-off command's lock, design,
bench, coverage and mutant checks, synthesis of both levels, the partition's
layout through placement and its equivalence with the RTL, the early sign-off
and the floorplan and scan check. It ends with a line `N passed, N failed`.

`make signoff` runs outside CI. It builds both levels to GDS, signs off the
partition, the top and the partition's metal-only ECO, writes the chip top's
views into `build/handoff/`, compares both levels' pins and the top's scan
chain table with `doc/pins/`, runs the project's own checks and ends with the
top's tree report, which fails above 1.2's 2,669 hold buffers. It took 73
minutes at 8 threads (release_9).

`make GRADE=1125 signoff` builds the 1.125 GHz grade of the same RTL, outline
and pins into `build/g1125/`, signs off both levels with
`signoff/slp_part_1125.toml` and `signoff/slp_top_1125.toml`, and writes its views
into `build/g1125/handoff/`. Its settings that differ from the base grade's are
in `flow/settings/1125/`, and its tree report sets it beside the base grade's
build, which must be there.

## Tools

The tools of synthesis, layout, simulation and equivalence are listed with
their versions and steps in [Tools](tools/README.rst). Sign-off needs the
`signoff` command and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME`.
