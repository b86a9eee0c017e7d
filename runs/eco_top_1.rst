eco_top_1: the top's metal-only ECO, built by make and signed off in full
=========================================================================

The ECO was built and signed off by ``make THREADS=7 SIGNOFF_FLAGS=--record
signoff-eco-top`` in the build folder of top_signoff_12, after that whole run of
the top and on the partition ECO of eco_part_1. Its console output is in
``runs/excerpts/eco_top_1.txt``.

Change
------

The output FIFO returns a vector's credit to the sequencer one cycle later,
through a register ``credit_late`` with a synchronous reset
(``eco/slp_top.rtl.patch``). The top's copy also carries the partition's RTL
patch, and the top is laid out on the partition ECO's views and GDS, so that the
two ECOs make one chip.

The test patch (``eco/slp_top.test.patch``) extends the run ``+test=stalls``. With
the sink held, three vectors fill the output FIFO and use up the three credits, so
the next vector waits for a credit. ``m_axis_tready`` is then released once at
each of the 16 positions of a slot pair, and the run measures the cycles from the
held vector's last beat to the next vector's first ``m_axis_tvalid``. Every delay
must lie between 278 and 285 cycles and all eight values must be seen. On the
unpatched RTL one release position gives 277 (``BENCH FAIL credit: release 2: next
vector offered 277 cycles after the last beat``), and on the patched RTL the run
passes. The figure of 278 is not in the specification: it was read from the
patched RTL's own run, so the case checks the change against the RTL's timing and
not against a written requirement. The design file keeps its 12 runs, the most
that sign-off takes.

Synthesis of the patched copy rebuilt the output FIFO alone:
``scripts/eco_units.py`` found every other unit the release's cell for cell. Two
spares of cluster c15, 5 um west of ``u_out_fifo.credit_return``, carry the change
(``eco/slp_top.eco``):

====================  =======  ===================================================
spare                 cell     use
====================  =======  ===================================================
spare_c15_sdfhx1_0    SDFHx1   ``credit_late``, D from credit_return's old D
                               (which holds the reset), on credit_return's leaf
                               ``clknet_leaf_95_clk``
spare_c15_nor2x1_0    NOR2x1   credit_return's new D: ``credit_late`` and not
                               ``rst`` (leaf net19709)
====================  =======  ===================================================

The stage created 2 nets and rerouted 6: the two new ones, the clock leaf, the
reset leaf, the old D net and the cluster's tie-low net.

Figures
-------

================================  ================  ================
figure                            top_signoff_12    eco_top_1
================================  ================  ================
verdict                           SIGNOFF PASS      SIGNOFF PASS
synthesized cells, own logic      14,375            14,337
setup, all modes and corners      +11.1 ps          +11.1 ps
hold at FF, at SS                 +10.3, +31.1 ps   +10.3, +31.1 ps
power                             243.87 mW         243.89 mW
static drop                       1.470%            1.470%
wire length                       694,396 um        694,421 um
line and branch coverage          99.8%, 97.9%      99.8%, 98.0%
================================  ================  ================

equiv proved all 4,969 registers' next states and all 101 compared outputs equal
to the patched synthesis, in 312 s. frozen reported 0 changes of base layers,
pins, pin order and outline, with 0 cells added, removed, resized or moved and 18
nets rerouted. The goals held every setup and hold figure of every mode and corner
within 2 ps of top_signoff_12's. levels found the partition ECO's run of
eco_part_1 SIGNOFF PASS on the GDS and RTL that the top read. bench, gatesim,
coverage and mutants ran on the patched copy, which holds both levels' patches.

Not run
-------

Every check of the configuration ran; lock, antenna, rebuilt and faults have
nothing to judge here, as in the release's run. The first attempt at this ECO,
on the top of top_signoff_11, was stopped when that top was replaced; its change
list is in the history of ``eco/slp_top.eco``.
