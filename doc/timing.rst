Timing constraints
==================

Uvularia-SLP is timed in four modes at both levels. Each level has one body of
constraints (``constraints/slp_top.sdc`` and ``constraints/slp_part.sdc``) and a
short file for each mode that names the mode and reads the body. Read alone, the
body is the layout flow's set: functional clocks, with ``scan_en`` left free
and timed as a slow core input, so that repair also sees the shift paths. At the
top the flow holds ``test_mode`` at 0: it selects only the reset bypass, and the
resets gate the register port's outputs, so a free ``test_mode`` timed on the
core clock made a crossing into ``cfg_clk`` that no mode has (3.2 ns short in
synthesis). All times are in ps and loads in fF.

Clocks and modes
----------------

=======  ===========  ===========  ===========  =======  =========
mode     ``clk``      ``cfg_clk``  ``tck``      scan_en  test_mode
=======  ===========  ===========  ===========  =======  =========
func     941.176      8000         20000        0        0
shift    10000        10000        10000        1        1
capture  941.176      8000         20000        0        1
mbist    941.176      8000         20000        0        0
=======  ===========  ===========  ===========  =======  =========

Every clock has 30 ps of setup and 8 ps of hold uncertainty in every mode. We
derate cells and nets by 5% early and late. The two macro kinds have a typical
view only, so the partition derates ``fakeram7_256x32`` and
``fakeregfile_64x64`` by 10%.

In func, capture and mbist the three clocks are asynchronous. We do not use
clock groups there, because a group removes every check between the clocks and
leaves a crossing with no bound. In shift all three clocks share one 10 ns
waveform and form one synchronous family with no groups, so that a scan chain
that passes from the ``tck`` or ``cfg_clk`` tree to the ``clk`` tree through a
lockup latch is timed for setup and hold.

Top ports
---------

Every budget counts from the mean clock arrival at the registers
(``at_mean_arrival``), so it follows the built clock tree. Inputs are driven by
``BUFx2_ASAP7_75t_R``. Minimum delays are 0.

==================================  =======  =============  =============  ====
ports                               clock    input          output         load
==================================  =======  =============  =============  ====
``s_axis_*``                        clk      380            380            5
``m_axis_*``                        clk      420            420            10
``cfg_*`` but ``cfg_rst_n``         cfg_clk  4000           4000           5
``tms``, ``tdi``, ``trst_n``        tck      10000 (5000)                  5
``tdo``                             tck                     10000 (5000)   5
``scan_in``, ``scan_out``           clk      5000 (200)     5000 (200)     5
==================================  =======  =============  =============  ====

The figure in parentheses is for shift on the TAP ports, and for the other modes
on the scan ports. The TAP's budget of 10 ns does not fit the 10 ns shift
period, so in shift the TAP ports get half of it, like the scan ports. Outside
shift the scan ports carry no test data and nothing samples the chain outputs.
We keep both directions timed with a small fixed budget of 200 ps, so that no
path is left untimed. A chain ends on its partition's last flop and a buffer,
so its output launches on the rising edge (specification, Scan).

``trst_n`` resets the TAP without a synchronizer. We give it an input delay on
``tck``, so that its release is checked by recovery and removal at the TAP's
flops. ``rst_n`` and ``cfg_rst_n`` change at any time and enter two-flop
synchronizers as data. They get no clocked budget and are bounded from the pin
by ``set_max_delay -ignore_clock_latency`` to one period of their own clock
(941 ps and 8000 ps, 10000 ps in shift), which also covers their gating of the
stream and register ports. An input delay of 0 only gives the first flop an
arrival, so that the flow's setup check sees the path. Their hold checks are
cut, as at the other crossings. In function the only flops they reach are the
synchronizers' first stages and, for ``cfg_rst_n``, the register port's request
flop, whose take of a new request it closes from its assertion. The sign-off
crossing check holds the netlist to this. With a hold check the flow put 0.33 ns
of hold buffers on ``rst_n``, which broke the ports' bound (top_route_8). In
capture and shift ``test_mode`` bypasses the synchronizers, the same bound
covers the path from the pin to the synchronous resets, and the tester holds
both resets steady around each capture edge.

Crossings
---------

Outside shift every path between ``clk`` and ``cfg_clk`` or ``tck``, in either
direction, is bounded by ``set_max_delay -ignore_clock_latency`` to one core
period, and its hold check is cut. The crossings are:

- the register port's request into the core and the acknowledge back, each
  through a two-flop synchronizer that neither reset clears;
- the held address, write data and read data, which the other side reads only
  under the synchronized request or acknowledge;
- the TAP's BIST run bit into the core and the done bit back, each synchronized;
- the 24 BIST fail bits, which change only on the edge at which done rises at
  the end of a run, and which the TAP reads only under its synchronized done.

One core period keeps every bit of a held word settled before the synchronized
qualifier can reach its first stage, whatever the phase of the two clocks. There
is no path between ``cfg_clk`` and ``tck``.

Partition budgets
-----------------

The partition's ports are all registered at its edge, and its outputs come from
registers, so a budget at the partition pin splits one core period (941 ps less
30 ps of uncertainty, 911 ps) between the top's wiring and the partition's own.
We derive the split from the top's floorplan (specification, Floorplan, Die
area).

- The die is 369.846 by 184.95 um, with the partitions (85.104 by 78.030 um) in
  two rows of four and three channels of 8.48 um in each row, so the columns
  are about 93.5 um apart.
- The spine register of partition k sits in the band at its own column and
  drives all eight partitions. The farthest receiver is three columns away,
  about 280 um of wire, plus about 12 um into the pin on the band's edge.
- The sequencer, the register port's core side and the BIST controller sit in
  the band, and the mapper at its west end. Their ``seq_``, ``sym_``, ``chan_``,
  ``bist_`` and ``rst_sync`` outputs reach the farthest partition over at most
  about 380 um, the die's width and half the band.
- With the platform's M6 figures (11.9 ohm and 0.176 fF per um) a repeated wire
  with a buffer every 100 um costs about 35 ps per 100 um at SS. This is an
  estimate from the wire figures, not a timed result.

For an input of the partition, the top spends the launching register's
clock-to-output (about 50 ps), up to 380 um of repeated wire (about 135 ps),
the fanout to eight partitions (about 60 ps) and the skew between the top's
registers and the partitions' (50 ps allowed). That is about 290 ps. The
constraints give the top 600, about 310 ps more than it needs. The partition
keeps 311 ps for its port buffer and a short wire to a register along its pin
edge, which needs about 60 ps.

For an output, the partition spends the register's clock-to-output, up to 78 um
of wire from a register behind the context registers, and its port buffer,
about 130 ps. The top spends at most about 55 um of wire to the spine register
at the partition's own column (half the partition's width and half the band),
its setup and the same skew, about 130 ps. We give the top 400 and the
partition 511, because the partition's output registers may lie anywhere behind
its pin edge. That leaves the top about 270 ps and the partition about 380 ps
more than they need.

==============================================  =====  ======
partition ports                                 input  output
==============================================  =====  ======
``spine_*``, ``bist_*``                         600    400
``seq_*``, ``sym_*``, ``chan_*``, ``rst_sync``  600
``scan_in``, ``scan_out`` in shift              5000   5000
``scan_in``, ``scan_out`` in the other modes    200    200
==============================================  =====  ======

The partition's configuration states the same figures as port limits, so that
sign-off holds its constraints to them.

Speed grades
------------

The 1.125 GHz grade reads the same constraints with a core period of 888.889 ps
(``CORE_PERIOD_PS``, set by make for the grade's flow and by the grade's sign-off
modes). Everything that counts in core periods follows it: the clock, the bounds
of one core period on the crossings and on ``rst_n``, and the shift-mode bound on
functional data pins. Shift stays at 10 ns and the register port and TAP keep
their own periods.

The budgets at the partition pins keep their figures in both grades. The top's
share depends on its floorplan and wires, which the grade does not change, so
the shortening falls on the partition's share.

======================  =============  ==========  ==========
grade                   period less    partition   partition
                        uncertainty    input       output
======================  =============  ==========  ==========
1.0625 GHz              911 ps         311 ps      511 ps
1.125 GHz               859 ps         259 ps      459 ps
======================  =============  ==========  ==========

Both shares stay well above the partition's own need of about 60 ps for an input
and 130 ps for an output, derived above. The top's budgets at its own pins are
the specification's and are the same in both grades.

Exceptions
----------

Every exception has a comment right above it in the constraints.

- Case analysis on ``scan_en`` and ``test_mode`` in each mode, as in the table
  of modes.
- ``set_max_delay`` with ``set_false_path -hold`` on the four crossings above,
  outside shift.
- ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold`` from
  ``rst_n`` and ``cfg_rst_n``, asynchronous inputs whose input delay only gives
  an arrival.

There is no multicycle path and no other false path inside one clock.

Timing views
------------

A timing view of the partition that is written from constraints with a driving
cell on ``clk`` counts that cell (about 25 ps) into every arc. The views are
therefore written from ``constraints/slp_part_views.sdc`` and the
``slp_part_MODE_views.sdc`` files, which read the same body without
``set_driving_cell``.

Beside each timing model the partition's views carry the mean clock latency of
its flops at each corner, early and late (``slp_part_CORNER_clock.tcl``, written
by ``flow/common/views.tcl`` with the model, one corner a session). The model's
clock-tree-path arcs give only its earliest and latest clock pin, macros
included, and the top's clock tree plan needs the flops' mean.

Top clock tree
--------------

The top's clock tree stage (``flow/top/cts.tcl``) builds the tree of ``clk``
for balance alone, not for timing. Built for timing in 1.1, the tree put the
scaler's gated registers ``gain_held`` and ``x_held`` 11 to 12 ps after the
config and spine registers that feed them, and the partitions' clock pins 24 ps
apart, and the hold repair filled those paths with buffers (``runs/tree_1.rst``).

The tree builder balances a partition's clock pin by the model's arcs, which
left the partitions' flops 16 to 29 ps before the top's registers. After the
tree, each partition's clock pin therefore gets delay cells, one at a time and
each chosen from six buffer sizes, while its late arrival at SS plus the
partition's mean flop latency from the views falls short of the mean late
arrival at the top's registers less 6 ps. A cell that would not bring the pin
nearer is not kept, so a pin stays within about half a cell of its aim. The
partition's flops spread from 6 ps before their mean to 25 ps after it, so the
skew over all flops is least with their mean a little before the top's. The
cells are ``dont_touch``. The stage prints, for each partition, where its flops
stood before and after, and which cells it got.

The hold repair of the clock tree and route stages pads only ends that miss its
margin of 10 ps. Without that restriction it also padded ends that already met,
and 2,888 of 1.1's 5,059 hold buffers sat on paths with 40 ps or more of hold
slack. The margin covers what sign-off's extraction reads worse than the
router's estimates, about 2 ps on paths between registers. The scan inputs lost
more, and the flow's constraints ask 6 ps more hold of them. Each hold cell is a
``BUFx2`` or ``BUFx4`` in LVT, which adds 11 to 19 ps at FF, so a path that
misses by a little ends up to one cell above the margin. The setup repair aims
60 ps past the clock. The flow's constraints give ``scan_en`` the whole period,
since no mode switches it at speed and the repair otherwise spent SLVT cells on
its tree (``runs/hold_1.rst``).

``make tree-report`` (run by ``make signoff``) writes ``doc/reports/top_tree.txt``
and ``doc/images/top_tree.png`` from the routed top: the tree by level, each
partition's clock pin, the clock arrival of each register group, the hold
buffers by the start and end of the worst hold path through each and by their
slack, the cell area, and the worst scaler paths. It fails when the top has
more than 1.2's 2,669 hold buffers, as it did on release 1.3's files
(``runs/excerpts/top_tree_fail_13.txt``).

Synthesis margin
----------------

Synthesis builds each unit against its own estimate of the layout and keeps no
margin beyond the SDC's uncertainty. Built by units with the kit's full adder
``FAx1``, the top's scaler lost about 70 ps on its product sums from that
estimate to sign-off. The sums came out as ripple chains of ``FAx1``, whose carry
output is too weak for the next adder's carry input, and layout put a buffer
behind every carry (12 adders and 11 buffers, 790 ps of data in release 1.3).
Release 1.3 covered this with 80 ps of setup uncertainty in the top's synthesis
alone, which cost cells in every unit and answered unevenly (+11.1 ps of setup at
80 ps, -12.6 ps at 100 ps).

The top's synthesis now bars ``FAx1``, and its sums are built of sized XOR and
majority gates whose delay the estimate follows. With the SDC's own uncertainty
the top then read +45.0 ps of setup at SS, against +12.5 ps with ``FAx1`` in the
same flow (``runs/hold_1.rst``). The scaler's cells take 61 um2 more, and its
slew buffers 30 um2 less. The partition keeps ``FAx1``: its sums meet with some
30 ps to spare.
