hold_1: the top's margin, hold buffers and area under synthesis by units
=========================================================================

Release 1.3 synthesizes both levels by units and missed five of 1.2's figures:
the top's setup (+11.1 ps) and flat setup (+9.8 ps), its hold buffers (4,510)
and cell area (5,239.5 um2), and the partition's hold (+3.6 ps). Each trial below
started from release 1.3's files in a build of its own, changed one thing, and
was laid out at 4 threads and timed with sign-off's slack check alone
(``signoff run ... --only slack``). The top's trials keep release 1.3's
partition. Hold buffers are the cells named ``hold<N>`` in the final DEF, cell
area the sum of every standard cell but fill, decap and taps (the same sum gives
1.3's 5,239.5 um2), and the SLVT share counts cells as ``checks/slvt_share.py``
does.

Causes
------

**The scaler's sums.** The worst setup path of top_signoff_12 runs from
``u_scaler.partial[0][2][1]`` to ``product[0][18]``: 12 ``FAx1`` full adders in
a ripple carry, with a ``BUFx2`` (``load_slew``) behind 11 of them.

::

     1  0.6443  0.0447  0.0259  0.6650 ^ u_scaler._4309_/CON (FAx1_ASAP7_75t_L)
     1  1.6356  0.0243  0.0152  0.6801 v u_scaler._4312_/Y (INVx1_ASAP7_75t_SL)
     1  0.6772  0.0469  0.0275  0.7077 ^ u_scaler._4316_/CON (FAx1_ASAP7_75t_L)
     1  2.0179  0.0167  0.0256  0.7332 ^ load_slew29727/Y (BUFx2_ASAP7_75t_SL)
     1  0.5721  0.0270  0.0186  0.7518 v u_scaler._4321_/CON (FAx1_ASAP7_75t_L)
     1  1.7596  0.0132  0.0245  0.7763 v load_slew29846/Y (BUFx2_ASAP7_75t_SL)

``FAx1`` is the kit's only full adder, and its carry output reaches a slew of 45
ps into 0.6 fF, so layout buffers nearly every carry and the chain costs about 50
ps a bit, adder and buffer together. Synthesis, which builds no such buffers,
had called these sums met. The loss is in the adder cell, not in the
operand fanout or in placement: the path's cells lie within 30 um. Of the top's
594 ``FAx1`` cells, 582 are in the scaler. The partition uses 2,112, and its
sums meet with some 30 ps to spare.

**The synthesis uncertainty.** Release 1.3 covered that loss with 80 ps of setup
uncertainty in the top's synthesis. Without it and with ``FAx1`` (trial A) the
top read +12.5 ps; without it and without ``FAx1`` (trial B) +45.0 ps. The
uncertainty is removed, and no unit keeps one.

**The output FIFO's scan links.** The chains were cut in stripes across the core,
and the FIFO's 1,536 storage flops stand behind 24 clock gates, placed bit by
bit. In top_signoff_12, 1,384 of their scan links ran from one gate's flop to
another's and carried 1,942 hold buffers, while the 116 links inside one gate
carried 67. The gates' subtrees reach their flops 395.7 to 413.3 ps at SS, so a
link between two of them can see up to 18 ps of skew. Across the top, links on
one leaf of the tree carried 0.36 hold buffers each, links inside one gate's
subtree 0.88 and links between gates 1.42.

**The hold repair's overshoot.** The repair pads only the ends that miss its
margin, one cell at a time, with ``BUFx2`` or ``BUFx4`` in LVT (the kit's hold
cells of the xp family are barred, with every xp cell). At FF these add 11 to 13
and 16 to 19 ps at light load, so an end that misses by 1 ps ends up to one
cell's delay above the margin. In 1.3 the margin of 16 ps also padded shift
links on one leaf of the tree (635 buffers on 1,741 such links), and 3,117 of the
buffers ended on paths with 20 to 30 ps.

**The partition's hold.** Sign-off read hold 1.4 to 2.4 ps worse than the
route's estimates, so the margin of 6 ps left +3.6 ps on a scan input
(``scan_in[13]`` to lane 0's ``chan_i[8]``) and +4.5 to +5.0 ps on four paths
between registers.

Trials at the top
-----------------

=====  ===============================================  ========  ========  ======  ======  ======
trial  change (cumulative from the row named)           hold      cell      SLVT    setup   hold
                                                        buffers   area um2  share   SS ps   FF ps
=====  ===============================================  ========  ========  ======  ======  ======
1.3    top_signoff_12                                   4,510     5,239.5   28.1%   +11.1   +10.3
A      1.3 without the synthesis uncertainty            6,322     5,349.4   29.5%   +12.5   +10.6
B      A and FAx1 barred in the top's synthesis         4,713     5,259.2   26.0%   +45.0   +8.7
E      B and each chain ordered by clock gate           3,229     5,142.4   27.1%   --      --
F      E, route hold margin 12 ps, scan inputs +6 ps    1,627     5,038.8   28.7%   +48.7   +8.3
G      F and setup margin 30 ps in place of 60          2,698     5,178.4   27.1%   +25.6   +8.5
H      F and set_opt_config -spend_slack 1              1,975     5,046.6   28.5%   --      --
I      F and repair_timing -recover_power 100           1,629     5,038.9   28.7%   +58.5   +7.0
K      F and scan_en given the whole period             1,872     5,037.1   27.3%   +71.3   +8.3
L      F and synthesis -goal area                       (synthesis alone: 2,389.0 um2 against 2,388.9)
M      F and hold margin 10 ps                          1,189     4,997.0   29.2%   +58.0   +8.6
N      K and pieces cut into chains group by group      1,034     4,999.1   29.2%   +54.9   +7.6
O      N and hold margin 10 ps                          750       4,974.9   27.9%   +56.9   +8.1
=====  ===============================================  ========  ========  ======  ======  ======

(-- not timed.) F's flat timing across the hierarchy (``checks/flat_timing.py``
with 1.3's partition) read +32.9 ps of setup and +4.6 ps of hold.

- Barring ``FAx1`` costs the scaler 61 um2 of cells and saves it 30 um2 of slew
  buffers, and gains some 33 ps of setup.
- With each chain's flops grouped by clock gate, 676 links still ran between
  gates in F and carried 839 of its 1,627 hold buffers. Cutting each partition's
  share into chains group by group (N) leaves 97 such links, with 143 buffers.
- The flow timed ``scan_en`` as an input with 200 ps of delay, and its setup
  repair could not close the enable's tree into the partitions (-75 ps at
  global route). It spent SLVT swaps and buffers there, which no sign-off mode
  asks for, since every mode holds ``scan_en`` by case analysis.
- The scan inputs cost about five hold buffers a chain in every trial. With the
  route's margin of 12 ps and without the extra 6 ps their paths came out of
  detailed routing 1.6 ps short at FF in runs/eco_synthesis_1.rst.
- Lower setup margins, slack spent on area and power recovery did not reduce
  the area: the hold repair and the buffers of the long spine nets (1,276 um2 of
  slew, setup and length buffers in F) move by more than they gain.
- The SLVT share moves with the number of hold buffers, which are LVT: the SLVT
  cells themselves fell from 11,349 in 1.3 to 10,158 in O.

Trials of the partition
-----------------------

=====  ==============================================  ========  ========  ======  ======
trial  change                                          hold      design    setup   hold
                                                       buffers   area um2  SS ps   FF ps
=====  ==============================================  ========  ========  ======  ======
1.3    part_signoff_10                                 5,830     4,544     +33.2   +3.6
C      each chain ordered by clock gate                4,850     4,482     +25.6   +4.6
D      C and route hold margin 8 ps                    4,879     4,500     +25.6   +7.2
J      D and setup margin 15 ps at tree and route      4,874     4,495     +35.3   +7.0
=====  ==============================================  ========  ========  ======  ======

(design area as the finish stage's report_design_area gives it.) Sign-off's
power check on D read 29.67 mW, and the whole run of J's layout 29.72 mW
(part_signoff_11), so the setup margin of 15 ps costs the partition 0.05 mW. Ordering the
chains moved the placement, and setup fell to +25.6 ps on the projection's
``phasor_2`` to ``a_high`` path with the old setup margin of 5 ps. The
partition's chains are not cut group by group, since only 66 of its links run
between groups.

The partitions' clock pins
--------------------------

With the partition of the fixes below and the top at 8 threads, the skew of
``clk`` over all flops at SS read 40.4 ps (``scripts/clock_trees.py``), against
1.2's goal of 40.1 ps. The top's own flops spread 23.7 ps, and the partitions'
flops 366.2 to 406.6 ps. The clock tree stage aims each partition's flops at the
top's mean less 6 ps: u_part3 and u_part7 came 7.0 and 7.2 ps late with no cell,
and u_part2 and u_part6 6.8 and 6.7 ps early, where one delay cell of 13 ps or
more would pass the aim. Two other aims, each from the same placement:

=====  ======  ============  ========  =========  ======  ======
trial  aim     pins after    hold      cell area  setup   skew
               cells (ps)    buffers   um2        SS ps   SS ps
=====  ======  ============  ========  =========  ======  ======
--     -6 ps   -6.8 to 7.2   841       4,955.8    +53.5   40.4
P      0 ps    -1.6 to 9.2   821       4,925.5    +81.8   43.9
Q      +4 ps   -3.0 to 5.2   732       4,961.1    +65.4   47.2
=====  ======  ============  ========  =========  ======  ======

Later aims put the partitions' latest flops later, and the skew grew. The aim
stays at -6 ps, and the miss is listed in ``tb/pending``.

Fixes
-----

- The top's synthesis bars ``FAx1`` and reads no synthesis-only constraints.
- Each chain takes the flops behind one clock gate one after another, and at the
  top each partition's share is cut into chains group by group.
- The top's hold repair aims at 10 ps at the clock tree and route stages, and the
  flow's constraints ask 6 ps more of the scan inputs and give ``scan_en`` the
  whole period.
- The partition's setup repair aims at 15 ps and its route's hold repair at 8 ps.

Not run
-------

Trials E and H were not timed. N and O share the partition of release 1.3; the
release's figures come from its whole runs.
