part_signoff_1: whole sign-off runs of the routed partition
===========================================================

Two whole runs of ``signoff run signoff/slp_part.toml`` were made, each alone on
the machine at four cores. The first (45 minutes) judged the layout of
part_route_1, the second (51 minutes) the layout of part_route_2 below. Both
ended in ``SIGNOFF FAIL``.

Layout of the second run
------------------------

part_route_2 differs from part_route_1 in two ways, each from a miss of the
first run:

- The netlist is ``build/slp_part/synth.v``, the one that sign-off compares
  with. part_route_1 was built from an older synthesis of the layout flow, and
  332 of 3,906 registers (the lanes' channel registers) differed from the RTL.
- The tree is built in clusters of 12 sinks instead of the default 32. The
  leaves of 32 came out at 73.1 ps of clock slew at TT on 55 clock pins, against
  the limit of 60 ps.

The placement was again made from a copy of the floorplan script without
``place_macro -exact`` (part_route_1 gives the reason).

Results
-------

======================================  ===============  ===============
check or figure                         first run        second run
======================================  ===============  ===============
routing, router markers                 pass, 0          pass, 0
drc (rules beyond stock blocks)         pass, 0          pass, 0
lvs                                     pass             pass
placement, macros, grid, antenna        pass             pass
equivalence to the synthesized netlist  332 registers    pass
RTL match                               332 registers    pass
clock slew at TT                        73.1 ps, fails   54.8 ps
port buffers                            pass             pass
setup slack, func at SS                 +33.3 ps         +36.3 ps
hold slack, worst of all modes (SS)     +2.9 ps          +0.46 ps
setup slack, shift, chain outputs       -186 ps          -170 ps
static drop VDD / VSS                   1.26 / 1.07 %    1.67 / 1.61 %
clock latency, skew                     170, 34 ps       185, 31 ps
utilization                             68.2%            67.7%
======================================  ===============  ===============

Every check of the layout passed its own items in the second run. Those checks
still show FAIL because the pending list keeps a row for each of them, and
sign-off fails a row under which nothing fails. The rows of coverage, equiv,
rtl, crossings, placement, macros, grid, routing, antenna, power, drc, lvs,
corners, parasitics, clocks and electrical can be removed.

What stays open
---------------

- ``slack``: in the shift mode each chain ends on a lockup latch that opens on
  the falling edge, 5 ns into the 10 ns period, and the chain outputs have a
  budget of 5 ns. The data leaves after half a period plus the clock latency, so
  no layout meets it::

      Startpoint: lockup_15_end (negative level-sensitive latch clocked by clk)
      Endpoint: scan_out[15] (output port clocked by clk)
                                       -0.1699   slack (VIOLATED)

  The port buffer adds 60 ps of it. Without the latch, or with a budget under
  half the period, the path meets.
- ``ir``: the drop is 1.67% on VDD and 1.61% on VSS against 0.6%, worst at clock
  leaf cells in the pin-edge third, where the grid has no M6 straps.
- ``structure``: 65 inputs of ``spine_e_in`` and ``spine_x_in`` are read by
  nothing and are not listed under ``[[allow]]``.
- ``gatesim``: all 24 runs stop at the mapper's ``queue_overflow`` assertion in
  the top's RTL, from the synthesized netlist as well as the final one.
- ``mutants``: 10 of 20 control mutants caught, against 14.
- ``record``: no sign-off run is recorded yet.

The level check of the top needs a passing run of the partition, so the top's
run can at best be open until these are closed.

ECO trial
---------

Hold at SS is met by less than half a picosecond after extraction, though the
repair aimed at 6 ps, and flat timing reads hold inside a block 4 to 6 ps worse.
``make eco-part`` was run on the second run's SS and FF parasitics. It added 330
hold cells and changed 88 more, took the wires off 817 nets and routed them again to
0 markers in 22 s, and the worst hold in the router's own timing went from
+4.4 ps to +6.0 ps. Its database, DEF and netlist (``eco.*``) were not streamed
or signed off, so the figures above are of the layout before it.
