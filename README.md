# Uvularia-SLP

Uvularia-SLP is the symbol-level precoder of one 16-beam co-channel cluster of a
multibeam satellite gateway modulator. For every vector of 16 APSK symbols it
runs eight iterations of projected gradient and sends out 16 precoded feed
samples, so that each beam's received signal lies inside the
constructive-interference region of its symbol. It takes one vector every 128
cycles at 1.0625 GHz in ASAP7.

The design is one top, `slp_top`, with eight copies of the hardened partition
`slp_part`, which holds four complex multiply-accumulate lanes, the projection,
the iterate update and three SRAM macros. The specification is in
`doc/specification.rst`, the ports and registers in `doc/interface.rst`, and
the timing constraints in `doc/timing.rst`.

## Test

```
make ci
```

This runs the reference model's tests, the testbench and the sign-off checks
that need only the sources, synthesis of both levels, the partition's layout
through placement, the equivalence of the placed partition with its RTL, the
early sign-off of every level and the floorplan and scan check. It ends with a
line `N passed, N failed`.

## Tools

The sign-off command `signoff` is required, with the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`. The tools that synthesize, lay out,
simulate and prove equivalence, their versions and the step that each runs are
listed in `tools/README.rst`.

| path | content |
|---|---|
| `rtl/` | RTL of both levels |
| `tb/`, `tests/` | testbench and its data |
| `model/` | reference model |
| `constraints/` | constraints by level and mode |
| `flow/` | layout scripts and settings |
| `tools/` | tool commands, synthesis script and equivalence set-up |
| `signoff/`, `design.json`, `designs/` | sign-off configuration |
