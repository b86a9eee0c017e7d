top_signoff_5: whole sign-off of the top on the meshed grid
===========================================================

``signoff run signoff/slp_top.toml -j 6`` on top_route_7 (M8 and M9 meshes, M7
every 5.4 um, bumps feeding the straps under their pads) with the partition of
part_signoff_5, in 32.5 minutes. The check lines are in
``runs/excerpts/top_signoff_5.txt``. The verdict is SIGNOFF FAIL: the drop and
the setup slack were not under pending rows when it ran; they are listed now.

====================  =================  =================
figure                top_signoff_4      top_signoff_5
====================  =================  =================
setup slack (worst)   +13.9 ps           -36.2 ps (SS, func, capture, mbist)
hold slack (worst)    +2.9 ps            +2.3 ps (FF)
static drop VDD       9.75%              2.36%
static drop VSS       13.6%              2.72%
routing markers       1,702              1,732
drc markers           2                  2
====================  =================  =================

- ir: the meshes cut the drop by a factor of four, but it stays over the top's
  1.8% share, worst at the partitions' points (u_part0, u_part7), where
  sign-off draws each partition's 25.4 mW. A run of the drop check alone on
  this grid read 0.43%, since it had no power figures and drew 6.5 mW in all;
  whole runs are the figures to quote.
- slack: 68 endpoints in the output scaler miss setup by up to 36 ps
  (``u_scaler.operand_gain`` to ``u_scaler.partial``), at SS in every mode with
  the core clock. The M7 straps every 5.4 um took tracks that the scaler's
  wiring used; with M7 every 10.8 um the same netlist met setup by 13.9 ps.
- routing, drc, equiv, rtl, crossings: as in top_signoff_4.
- Everything else passes: bench, coverage (99.8% lines, 98.0% branches),
  mutants (29 of 30, 18 of 20), gate-level bench, LVS, timing constraints and
  clocks, electrical, grid and power.
