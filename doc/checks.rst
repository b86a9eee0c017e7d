Own checks
==========

Uvularia-SLP is signed off level by level: the partition ``slp_part`` once, and
the top ``slp_top`` with its eight copies as hardened blocks. The sign-off
command judges each level alone, so it never sees a scan chain end to end, the
top timed flat with the partitions inside it, or the targets of the
specification that carry no limit of its own. We close those gaps with short
checks of our own, which read the final netlists, layouts and reports of both
levels and change nothing.

Every check is a Python script in ``checks/`` and ends with one verdict line,
``CHECK NAME PASS`` or ``CHECK NAME FAIL: reason``. It exits with 0 on a pass, 1
on a failure and 2 when it could not run. A missing file, an unparsed line, a
simulation or timing run that stops early, and a time-out all count as "could
not run", which is a failure and never a pass or a skip.

Running them
------------

``checks/run_all.py`` runs the eleven checks on the final design and then every
check on its own cases (see below), and ends with ``N passed, N failed``. It
exits with 1 if anything failed. ``--only NAME ...`` runs some checks alone and
``--no-cases`` leaves the cases out. Each check's output is kept in
``build/checks/NAME.log`` and its work files under ``build/checks/``, and the
cases work under ``build/checks/cases/`` so that they leave a run on the design
in place.

The checks take the files that the last whole sign-off run of each level wrote
(``build/signoff/LEVEL/``), so the sign-off runs of both levels must come first.
``checks/inputs.toml`` names each input once:

================  ================================================  ======================================
input             file                                              read by
================  ================================================  ======================================
final netlist     ``build/signoff/LEVEL/layout/final.v``            scan, capture, reset, March, timing,
                                                                    SLVT, hop
final layout      ``build/signoff/LEVEL/layout/final.def``          channels, spares
parasitics        ``build/signoff/LEVEL/parasitics/{SS,FF}.spef``   timing; TT too for the clock trees
                                                                    (``scripts/clock_trees.py``)
sign-off report   ``build/signoff/LEVEL/report.json``               drop
floorplan         ``build/slp_part/pnr/2_floorplan.def``            utilization
partition LEF     ``build/handoff/slp_part.lef``                    channels
================  ================================================  ======================================

The simulations run in the four-state simulator and the timing in the static
timer of the layout tools, each through a launcher in ``tools/``. Cell models
for simulation are made from the kit's Liberty (SS, all three flavours) by
Yosys, because the platform's Verilog models cover RVT only. Liberty gives the
clock gates only a state table, which the reader leaves empty, so the checks
add their own model of each ICG: a latch open while ``CLK`` is low on
``ENA | SE``, and ``GCLK = CLK & latch``. The macros use the project's models in
``models/``.

Scan shift
----------

``checks/scan_shift.py`` traces every chain from ``scan_in`` to ``scan_out`` in
the partition's netlist, and in the top's netlist with the partition netlist
under each ``u_partN``. The trace follows buffers and inverters, enters a scan
flop at ``SI`` and leaves it at ``QN`` (one inversion), passes lockup latches
at ``D`` (no cycle), and crosses into and out of the partitions. It counts the
flops, latches and inversions of each chain. A net that reaches no scan input,
or more than one, breaks the chain.

The trace also follows the clock pin of every flop and latch back through
buffers, inverters and clock gates to its port (``clk``, ``cfg_clk`` or
``tck``), and counts a partition's flops as a tree of their own. Wherever two
flops in a row of a chain lie on different trees, a lockup latch must stand
between them. The shift simulation below runs without delays and would pass
without that latch, so this rule is checked on the structure alone. A clock
that comes from anything but a port fails too.

It then simulates shift mode from an unknown state: ``scan_en`` and
``test_mode`` at 1, ``clk``, ``cfg_clk`` and ``tck`` as one 100 MHz clock,
``rst_n``, ``cfg_rst_n`` and ``trst_n`` high and every other input at 0. A random
pattern enters all chains for the longest chain plus 48 cycles, and
``scan_out`` is sampled 1 ns before each rising edge.

=====================  ==========================================================
limit                  each chain's output in every cycle from its length on equals
                       its input that many cycles earlier, inverted by its
                       parity, and is never X
chains                 16 in ``slp_part``, 128 in ``slp_top``; every ``scan_out``
                       bit is reached by exactly one chain
lockup latches         one at least between flops of different trees, and
                       between a top flop and a partition's flop
reported               flops, lockup latches, tree crossings and inversions of
                       every chain
=====================  ==========================================================

Chain length limits and balance belong to the floorplan check
(``scripts/check_floorplan.py``) and are not repeated here.

Scan capture
------------

``checks/scan_capture.py`` runs scan tests on the top's final netlist, with the
partition netlist under each ``u_partN``. It traces the chains as the scan check
does, then loads every chain, pulses one capture and unloads, with the next
load shifted in during the unload. Shift runs all three clocks at 100 MHz with
``scan_en`` and ``test_mode`` at 1. For the capture ``scan_en`` goes to 0 while
``test_mode`` stays at 1, and ``clk`` alone gives one pulse, with ``cfg_clk`` and
``tck`` held low. ``trst_n`` is pulsed once at the start so that the TAP's
non-scan flops are known, and the resets stay high. The other inputs (83 bits
from ``cfg_req`` to ``s_axis_tdata``) are 0 during shift and take the pattern's
own values from the fall of ``scan_en`` until it rises again.

There are 46 patterns:

- four structured ones, every chain loaded with all zeros, all ones, 0101 and
  0011 from ``scan_in``, with the inputs set in the same way;
- two directed ones, random loads in which some registers are set by their RTL
  names;
- 40 random ones from a fixed seed, with random input values.

The directed loads open clock gates that random loads seldom open:

- ``capture`` sets ``u_sequencer.finish_q`` to 1 and ``u_sequencer.cycle`` to 2.
  This is the only state in which the sequencer's ``capture`` strobe, the
  functional enable of the scaler's gate ``u_scaler.u_capture_gate``, is 1. No
  input enters that enable. A random load reaches the state once in 16 patterns,
  and none of the 44 structured and random loads of the seed did, which is why
  the gate's stuck enable went unseen before.
- ``context`` sets ``start_q``, ``active``, ``run_q``, ``phase_q``, ``ctx_q`` and
  ``iter_q`` of ``u_control`` in every partition, so that the gate of the even
  x elements of context 0 (``u_context.g_ctx[0].g_parity[0].u_gate_x``) opens.

A register of a directed load that no scan flop holds stops the check as "could
not run", so a rebuild that renames one can't pass unnoticed.

The fault-free run of the netlist is checked against the RTL. The RTL has no
scan chains, so a second simulation writes each load straight into the RTL's
registers, sets the pattern's input values, pulses ``clk`` once and reads the
registers back. Each flop is found in the RTL under its netlist name without the
synthesis suffix (``\u_out_fifo.data[31]$_DFF_P_`` is ``u_out_fifo.data[31]``).
A netlist bit name keeps the declared index of a vector but one flat index for
all dimensions of a packed array, so each register is written and read whole,
bit by bit of its flat value. The RTL's assertions are turned off, since random
states break the sequences they check. ``--rtl-root`` takes the RTL from another
checkout, and ``--no-rtl`` leaves the RTL out for netlists that have none, such
as the cases.

The macros need care, because the two runs fill them differently. The
netlist's macros are written during shift, while the RTL's models hold only
what earlier captures of the same run wrote. The netlist run therefore prints
the read data output of all 24 macros just before each capture pulse, and the
RTL run sets each model's output register to that value before its own pulse.
Both runs then capture from the same read data, and the flops fed by the macros
are compared like any other. Read data that is unknown in the netlist stays
unknown in the RTL, so the bits that depend on it are left out. The comparison
therefore covers the logic from the macros' outputs on, and not the macros'
contents. Netlists without macros, or a macro that the RTL does not hold under
the netlist's instance name, stop the check as "could not run".

Without this step, a trial with 40 random patterns on the final netlists of
part_signoff_6 and top_signoff_7 found 1,275 bits of ``u_part6``'s flops fed by
the channel stores (``u_mac_array`` lanes, ``chan_i`` and ``chan_q`` among them)
that differed from the RTL in one pattern. Just before that capture, the RTL
model of ``u_part6.u_chan0`` held ``xxxxxxxxxx9076cc``, part of a word written by
an earlier capture, and the netlist's held ``0000dbd5aa6370c6`` from its last
read during shift. The difference lay in the models, not in the design.

The fault-free run is then the reference for the netlists that follow. A bit
that is unknown in it is masked in every comparison. The check fails where:

- a captured bit that is known in both differs between the netlist and the RTL;
- no captured bit is known in both;
- a pattern's capture changes no flop, compared with what the load would unload
  unchanged (the capture pulse did nothing);
- every captured bit of the reference is unknown;
- a netlist under test (``--dut-top``, ``--dut-part``) captures any known bit
  differently from the reference;
- the clock gate ``u_scaler.u_capture_gate`` with its functional enable tied to
  0 (in a copy of the netlist, with its test enable left alone) captures exactly
  as the reference. The fault must be seen, or the patterns do not test the
  gates' enables. ``--stuck MODULE:INSTANCE=VALUE`` names another gate.

Before the stuck run, the check follows the gate's output through buffers and
inverters to the flops it clocks, and it reports them and the number of
patterns whose reference capture has the gate's enable at 1. A gate that is
missing, or that clocks no flop, stops the check as "could not run". On the
final netlists of top_signoff_7 and top_signoff_8 the scaler's gate clocks the 640 flops of
``x_held`` and ``gain_held``, with no copy made by the clock tree.

A gate inside the partition is given as ``slp_part:INSTANCE``. The copy then
ties the enable in the module, so all eight partitions are stuck at once. The
cases include the context gate above on the final netlists, so that every run
of the cases shows a partition's gate seen as well.

A stuck enable also changes bits in the patterns after the one that opens the
gate. The changed response is shifted out through flops that drive the macros'
write pins, so the macros hold other words at the next captures. The check
counts these bits too, and it reports the changed bits of each pattern, so the
ones from the pattern that opened the gate can be told apart.

``--no-directed`` leaves the directed loads out, for netlists without the
design's registers, such as the cases. The expected responses are written to
``build/checks/capture/expected.txt``, one line a pattern and chain, with the
bit nearest ``scan_out`` first.

No automatic pattern generation was run, and no fault coverage is claimed. The
46 patterns only show that load, capture and unload work on the final netlist,
that one capture agrees with the RTL wherever both are known, and that the
stuck enables of the two gates named above are observed.

Reset
-----

``checks/reset_unknowns.py`` simulates the top's final netlist, with the
partitions, in four states from X. ``rst_n``, ``cfg_rst_n`` and ``trst_n`` are
low for 400 ns with all three clocks running (``clk`` 0.94 ns, ``cfg_clk`` 8 ns,
``tck`` 20 ns), ``tms`` is 1 and the other inputs are 0. The control outputs
``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``, ``cfg_ack`` and ``tdo``
are sampled every 470 ps from 200 ns, once the resets have had 200 core cycles
and ten ``tck`` cycles to act, until 2 us after the release. Any sample with X or
Z fails.

Memory BIST
-----------

``checks/mbist_march.py`` drives the TAP of the top's final netlist, with the
partitions, as the interface specification describes. After the resets it
reads IDCODE (``0x15350001``) and the instruction capture (``0101``). A
mismatch means that the access itself fails, and the check cannot run. It then
writes 1 into MBIST_CTRL, selects MBIST_STAT, and polls ``done`` every six
``tck`` cycles. Once ``done`` is seen, the whole 26-bit status is shifted out.
Inputs change at the falling edge of ``tck`` and ``tdo`` is read 1 ns before
it, since the design launches ``tdo`` on the rising edge.

Two runs are made:

- The clean run uses the project's macro models. ``done`` must come within
  20,000 ``clk`` cycles of Update-DR, with every fail bit 0.
- The stuck run uses ``checks/models/faulty_macros.v``, in which read data bit 17
  of ``u_part3/u_chan0`` is stuck at 1. ``done`` must come in time, with the
  any-fail bit and fail bit 10 (status bit 12, partition 3, macro 1) set and no
  other.
- The every-macro run has bit 17 stuck at 1 in all 24 macros, and must set all
  24 fail bits. A macro that the run never reads, or whose fail bit is lost on
  the way to the TAP, leaves its bit at 0 here, while the clean run would still
  pass. ``--one-fault`` leaves this run out.

The check reports the ``clk`` cycle of the first poll that reads ``done`` and
of the last that did not, about 128 cycles apart, both counted from the end of
the Update-DR step.

Flat timing
-----------

``checks/flat_timing.py`` reads the kit's Liberty and the macros' views of one
corner, both final netlists, links ``slp_top`` with the partition netlist under
each copy, reads ``constraints/slp_top_MODE.sdc`` as after the clock tree, and
reads the top's parasitics and the partition's under each ``u_partN``
(``read_spef -path``). It runs every mode (func, shift, capture, mbist) at SS
and FF, one session each and two at a time, and reports worst setup and hold
slack and both TNS in ps. A loaded net without parasitics fails, and so does
negative slack of either kind. Drivers of nets with no load are listed by the
reader but left out. A path that ends at a lockup latch borrows time and shows
a slack of exactly 0, so the setup column reads 0.000 wherever such a path is
the worst one.

Targets without a sign-off limit
--------------------------------

=============  ==========================================  ===========================================
check          input                                       limit
=============  ==========================================  ===========================================
slvt_share     final netlist of each level                 SLVT cells at most 32% of the kit's cells
utilization    partition DEF after the floorplan           (cells + macros) / core is 54%, within one
                                                           point; taps left out, the
                                                           core taken from the rows' extent
channels       top's final DEF, partition LEF              gap between neighbours in each row of four
                                                           between 0 and 12 um
spine_hop      final netlists of both levels               register stages from the sender's output
                                                           register to the receiver's operand
                                                           register at most 4 cycles
ir_combined    ``report.json`` of both levels              1.25 x (partition drop + top drop) at most
                                                           3%, for each supply net
spares         final DEF of each level                     every cluster holds the level's whole mix,
                                                           inputs tied in the cluster, outputs open,
                                                           spares fixed, every logic cell within 20
                                                           um of a whole cluster
=============  ==========================================  ===========================================

The spine hop is counted from the netlists. In the partition, every spine
output bit must be driven by a register through buffers alone. From each spine
input bit, the fewest register loads up to and including an operand register
(``operand_i`` or ``operand_q`` in the instance name, ``--operand`` changes
this) are counted, and the largest such count over the bits is the
receiver's share (2 by the schedule: context register, operand register). In
the top, the fewest register loads from each partition's spine output to a
partition's spine input give the top's share (1, the spine register). The hop
is the sum, 3 by the schedule. Spine input bits that reach no operand register
are listed and not failed. The least significant bit of each 14-bit value is
one of them, because the operand drops it.

The combined drop scales each level's static drop at the workload by 1.25,
since drop is linear in current, and adds the two levels net by net. The
sign-off shares (0.6% and 1.8%) are at the workload, so their sum at 1.25 times
the load is 3.0%.

Retired stand-in
----------------

``checks/boundary.py`` stood in for two items of the top's sign-off that the
sign-off command could not judge: the reset crossings, while the synchronizers
asserted asynchronously, and the equivalence of the partitions' scan inputs.
Since the resets enter their synchronizers as data and the equivalence holds
the partitions' scan inputs at 0 with ``scan_en``, both pass in sign-off
(top_route_8), and the check was removed with its cases.

Cases
-----

Each check is run on good and bad inputs by ``tests/cases/checks/run_cases.py``,
which ``run_all.py`` calls. A good case must pass, and a bad one must exit with
1 and name the expected fault in its verdict line, so a crash never counts as a
caught fault. The parasitics and layouts of the cases are written at run time
by ``make_spef.py`` and ``make_cases.py`` from the committed netlists.

==============  =========================================  =========================================
check           bad input                                  seen to fail with
==============  =========================================  =========================================
scan_shift      clock gate with its test enable tied low   chain 0: 27 of 49 bits wrong from cycle 4
scan_shift      a scan input tied low                      scan_out[0] is reached by no chain
scan_shift      a ``tck`` flop into a partition, no        no lockup latch from top1 (tck) to
                lockup latch                               u_part0/flop3 (clk in u_part0)
reset_unknowns  ``m_axis_tlast`` from a register with no   m_axis_tlast unknown at 4680 samples
                reset
mbist_march     the stuck bit in the clean run             fail bits [1, 12]
mbist_march     the stand-in with one fail bit tied to 0   stuck bit in every macro: fail bits [7]
                                                           not set
scan_capture    a partition netlist whose clock gate has   captured response differs from the
                its enable tied to 0                       reference in 13 bits
flat_timing     a 20 ps clock                              setup slack -168.442 ps at SS
flat_timing     one net left out of the parasitics         2 loaded nets without parasitics
slvt_share      a partition of SLVT cells                  SLVT is 100.00% of the cells
utilization     a floorplan at 60%                         starting utilization 60.00%
channels        one 15 um channel in each row              channel between u_part1 and u_part2 is 15
spine_hop       a spine slice three registers deep         the spine hop takes 5 cycles
ir_combined     partition drop of 0.75%                    VDD: combined drop 3.0625 %
spares          the final partition DEF without the spare  cluster c12 holds 15 cells, not the mix
                flop of cluster c12                        of 16 (missing ['SDFHx1_ASAP7_75t_L'])
spares          the final partition DEF against a 10 um    ... lies 13.01 um from the nearest full
                reach                                      cluster (limit 10.0 um)
==============  =========================================  =========================================

The pin lists of 1.0 in ``doc/pins/`` are the reference for every later
release. ``scripts/pin_order.py --compare doc/pins`` compares a level's pins
(edge, order along it, layer and shape) with them, and ``make signoff`` runs it
on both final DEFs. Its cases in ``tests/cases/pins/run_cases.py`` (``make
check-pins``, in CI) compare the partition's placed DEF, which must pass, and two
copies of it, one with ``seq_radius[2]`` moved by 0.216 um and one with
``seq_radius[17]`` and ``seq_radius[18]`` swapped, which must fail (``x_um 1.881
-> 2.097`` and ``order 4 -> 5``).

The good cases are small hand-made netlists: a partition with two chains
(lockup latches at both ends, a gated flop and an inverter) and a top with four
chains through two copies of it. The March case puts a stand-in BIST, which
writes and reads every macro through the project's wrappers, behind the
project's TAP RTL, so that the bench's TAP access and fail bit mapping are
tried before the final netlist exists. The scan capture's good case runs on
the same top and partition, with the partition's clock gate as the gate whose
enable is tied, which changes 13 captured bits in 11 of the 44 patterns. One
more good case of the scan capture runs on the final netlists, with the
partition's context gate stuck (Scan capture), so it needs the sign-off runs
like the checks themselves. The
figures in the table are from the run of ``checks/run_all.py`` on these cases.

Trial before layout
-------------------

``tools/synth_checks.sh`` synthesizes both levels from ``rtl/`` by flags into
``build/checks/synth/`` (no scan, SS, LVT and SLVT), with the partition a black
box in the top. On those netlists, from RTL that was still being written, four
checks ran with ``--top`` and ``--part`` pointing at them:

==============  ==========================================================================
check           result
==============  ==========================================================================
reset_unknowns  pass, every control output known from 200 ns on
mbist_march     pass, ``done`` first read 3,340 cycles after Update-DR (0 at 3,213), status
                bits [0] clean and [0, 1, 12] with the stuck bit
spine_hop       pass, 1 stage in the top and 2 in the receiver, 3 cycles; 832 spine input
                bits at depth 2, 64 reaching no operand register
slvt_share      pass, 0.15% in ``slp_part`` (15,878 cells), 0.07% in ``slp_top`` (13,385)
==============  ==========================================================================

The scan check can't run on them, since the chains are stitched in layout, and
flat timing needs parasitics.

The placed layouts of both levels (``build/slp_part/pnr/3_place.odb`` and
``build/slp_top/pnr/3_place.odb``, chains stitched) were written out as
netlists by ``tools/odb_netlist.sh`` and read by five checks, and the
floorplan DEFs by two:

==============  ==========================================================================
check           result
==============  ==========================================================================
scan_shift      pass; ``slp_part`` 16 chains of 244 or 245 flops (3,906 in all), one lockup
                latch at the end of each; ``slp_top`` 128 chains of 281 or 282 flops
                (36,020 in all) through the eight partitions, two lockup latches each,
                330 shift cycles in 29 s
reset_unknowns  pass, every control output known from 200 ns on
mbist_march     pass, the same cycles and status bits as on the synthesized netlists
slvt_share      pass, 18.72% of 17,802 cells in ``slp_part`` and 8.30% of 25,560 in
                ``slp_top`` (1,088 and 6,741 taps left out)
spine_hop       pass, 1 stage in the top and 2 in the receiver, 3 cycles
utilization     pass, (2,687.5 + 819.3) / 6,482.3 um2 = 54.10% on the partition's
                floorplan
channels        pass, 7.992, 8.424 and 7.992 um in each row of the top's floorplan, with
                the partition's LEF from its views
==============  ==========================================================================

Status
------

``checks/run_all.py`` ran on the files of part_signoff_9 and top_signoff_10, at
the end of ``make signoff`` from a clean checkout of commit fdee70a: all eleven
checks pass, and all 28 cases give their expected verdicts (39 passed, 0
failed).

==============  ==========================================================================
check           result
==============  ==========================================================================
scan_shift      pass; ``slp_part`` 16 chains of 243 or 244 flops, ``slp_top`` 128 chains of
                282 or 283 flops through the eight partitions, 331 shift cycles, each
                with as many lockup latches as tree crossings
scan_capture    pass; 46 patterns, 1,662,348 captured bits, 4,442 unknown in either left
                out. The scaler's capture gate with its enable tied to 0 changes 1,181
                bits in 743 flops and 10 of the 46 patterns, and the partition's context
                gate tied to 0 is seen in its case
reset_unknowns  pass, every control output known from 200 ns on
mbist_march     pass; ``done`` first read 3,340 cycles after Update-DR in all three runs,
                status bits [0] clean, [0, 1, 12] with one stuck bit and all 26 with a
                stuck bit in every macro
flat_timing     pass; setup +41.3 ps at SS in func, capture and mbist, +200.0 ps in shift,
                hold +4.8 ps at FF (inside ``u_part7``), no net without parasitics
slvt_share      pass, 12.71% of 24,617 cells in ``slp_part`` and 29.08% of 37,402 in
                ``slp_top``
utilization     pass, (2,668.7 + 819.3) / 6,465.6 um2 = 53.95%
channels        pass, 8.208 and 8.640 um in each row
spine_hop       pass, 1 stage in the top and 2 in the receiver, 3 cycles
ir_combined     pass: 1.25 x (0.5706 + 1.3560)% = 2.41% on VDD, and 1.25 x (0.5373 +
                1.4727)% = 2.51% on VSS, against 3%
spares          pass; ``slp_part`` 25 whole clusters, 350 spares and 50 ties, 1.31% of the
                cell area, reach 13.01 um; ``slp_top`` 39 clusters, 390 spares and 78 ties,
                1.15%, reach 17.09 um
==============  ==========================================================================

The pin comparison in the same ``make signoff`` found both levels' pins, order
and shapes as in ``doc/pins/`` (1,199 and 448 pins). The clean build before it,
of commit 4d23e10, had stopped there on 384 of the top's pins (rebuild_5).

Weaknesses of the scan capture check, as it stands:

- The scaler's capture gate opens in few patterns: on the netlist of
  top_signoff_10 in 3 of 46 (capture, random8 and random19), as on those of
  top_signoff_9 and top_signoff_8, and on that of top_signoff_7 in the directed one
  alone.
- A stuck enable also changes bits in later patterns, through the macros that
  the changed response writes during shift; these bits count as seen, and the
  check lists the changed bits by pattern so that the opening pattern's own
  count shows.
- The RTL takes the netlist's macro read data, so the comparison covers the
  logic from the macros' outputs on and not the macros' contents.
- If a rebuild split a named gate into clock-tree copies, the check would
  report how many flops the named gate clocks, but it would not fail.
