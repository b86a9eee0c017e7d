top_signoff_2: whole sign-off of the rebuilt top
================================================

``signoff run signoff/slp_top.toml -j 6`` on the top of rebuild_1 (placed and
routed against the partition views written from the placed partition), with
the partition's layout and views of part_signoff_2. The run was stopped after
1,335 s, with gatesim reported and drc, mutants and the rest not reported.

Reported: lock, size, design, coverage, bench, constrained and exceptions pass;
antenna, placement, grid, parasitics, electrical, corners, macros, power and
clocks pass but for their stale pending rows, which are now removed. Open:

- routing: 18,830 markers, mostly shorts on M3 to M5 over the partitions. The
  views of a placed partition carry no obstructions, so this top routed over
  the blocks; the next top must be routed against the routed partition's views.
- lvs: 66 shorts at the same places.
- slack: func setup -256 ps (output scaler, u_scaler.operand_x to
  u_scaler.partial), shift output setup -620 ps (partition scan outputs to
  scan_out), shift hold -239 ps (TAP run bit into the BIST run synchronizer).
- gatesim: every bench run on the synthesized top fails with the partition's
  spine hop assertion (e of beam 0 missing from lane 0's operand); not traced.
- equiv and rtl: the 128 partition scan inputs that the layout stitches
  through lockup latches; 187 output scaler registers undecided.
- crossings: two chains enter u_part5 from lockup latches on tck and cfg_clk.
- structure: cfg_wdata bits 24 to 31 unread and not listed.
- sdc: scan_out output delays of 0 ns in func, capture and mbist.
- ir: the committed sources were the planned die's and lay on no M9 wire; they
  are now the top grid stage's points.
