top_signoff_3: whole sign-off of the top routed against the routed partition
============================================================================

``signoff run signoff/slp_top.toml -j 6`` on top_route_4 (rebuild_2), with the
partition of part_signoff_3, in 45 minutes. The check lines are in
``runs/excerpts/top_signoff_3.txt``. It ran to its end.

====================  =================  =================
figure                top_signoff_2      top_signoff_3
====================  =================  =================
setup slack (worst)   -256 ps            +19.5 ps
hold slack (worst)    -239 ps (shift)    +6.6 ps
lvs                   66 shorts          pass
routing               18,830 markers     check timed out
drc                   not judged         4 markers
gatesim               fail               fail
====================  =================  =================

Timing, constraints, exceptions, clocks, electrical, placement, grid, power,
bench, coverage, mutants and lvs pass. The shift hold and output misses of
top_signoff_2 are gone: the functional crossings now keep their bound in shift,
and the chains no longer end on falling-edge latches. Open, with the change that
followed each:

- gatesim: the partition's assertions fired from random start states before
  any reset (the run used the RTL of before the fix).
- routing: the check's router rules ran past their 30 minute limit on the
  partition abstract with every shape drawn (750,000 obstruction shapes). The
  abstract now keeps drawn shapes near the edges and on M6 only.
- drc: M6.W.2 twice, where pdngen joined overlapping M5 and M7 straps through a
  184 um tall M6 shape; M4.S.2 twice, from top wires that the drawn abstract let
  into a partition. The top grid now joins M5 to M7 through M6 straps in the band
  and channels, and the abstract closes M1 to M5 inside the partitions.
- ir: two bumps lay past the ends of the M9 straps; the bump points now land on
  the straps.
- crossings: three chains enter partitions through lockup latches on tck and
  cfg_clk (now listed, since a partition reads ``scan_in`` only in shift); the
  TAP captured the fail bits with no qualifier (now taken under the synchronized
  done); the reset scheme counts every register behind the synchronized resets
  as a first stage, which is listed as a limitation of the command.
- equiv and rtl: the 128 partition scan inputs, which the command can't list as
  inserted ports, and 190 scaler registers that rest on those differences.
- structure: ``cfg_wdata[31:24]`` unread (now listed).
- levels: the partition's RTL changed after part_signoff_3.
