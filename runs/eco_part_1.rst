eco_part_1: the partition's metal-only ECO, built by make and signed off in full
===============================================================================

The ECO was built and signed off by ``make signoff`` from a clean checkout of
commit e10f0f3, after the release's whole run of the partition
(part_signoff_10), and its console output is in ``runs/excerpts/eco_part_1.txt``.
The same ECO built in the working build beforehand gave the same figures.

Change
------

The BIST collar gets a register ``clear_hold``, set in the cycle after
``bist_clr`` with a synchronous reset on ``rst_sync``, which drops the compare
results of that cycle (``eco/slp_part.rtl.patch``). A read compare issued with a
clear lands one cycle after the fail bits were cleared, and could otherwise set a
fail bit of the new pass. The test patch (``eco/slp_part.test.patch``) adds the
run ``+test=clear_compare +seed=7`` to the partition's bench. It issues reads of
mismatching data together with ``bist_clr`` to the queue, the channel stores and
all three, and checks ``bist_fail`` every cycle: 000 for the six cycles after a
compare with a clear, 001 and then 111 for compares one cycle after a clear alone.
On the unpatched RTL it fails (``queue compare with a clear: bist_fail is 001,
expected 000``, 44 errors), and on the patched RTL it passes.

Synthesis of the patched copy rebuilt the collar alone: ``scripts/eco_units.py``
found every other unit the release's cell for cell (``build/eco/slp_part/units.txt``),
and the netlist has 17,152 cells against 17,146.

All cells come from cluster c09, 7 um north-east of the compare flops
(``eco/slp_part.eco``):

====================  =======  ===================================================
spare                 cell     use
====================  =======  ===================================================
spare_c09_sdfhx1_0    SDFHx1   ``clear_hold``, on the compare flops' leaf
                               ``clknet_leaf_182_clk``
spare_c09_nor2x1_0    NOR2x1   D = ``bist_clr_q`` and not ``rst_sync`` (net2)
spare_c09_invx2_0     INVx2    ``compare_queue`` from its flop's QN
spare_c09_nand2x2_0   NAND2x2  not (``compare_queue`` and not ``clear_hold``)
spare_c09_invx2_1     INVx2    ``compare_chan`` from its flop's QN
spare_c09_nand2x2_1   NAND2x2  not (``compare_chan`` and not ``clear_hold``)
====================  =======  ===================================================

The NAND outputs take over the functional loads of the two compare flops' QN nets
(two pins of ``u_collar._0427_`` for the queue, one each of ``u_collar._0426_`` and
``_0479_`` for the channel stores). The scan loads stay on the old nets, so the
chains are unchanged. The stage created 6 nets and rerouted 12: ``net2``,
``clknet_leaf_182_clk``, ``spare_c09_lo``, the three old QN and bist_clr_q nets and
the six new ones. Its first detailed route left 11 markers and the second none.

Figures
-------

================================  ================  ================
figure                            part_signoff_10   eco_part_1
================================  ================  ================
verdict                           SIGNOFF PASS      SIGNOFF PASS
synthesized cells                 17,146            17,152
registers                         4,036             4,037
setup, all modes and corners      +33.2 ps          +33.3 ps
hold, all modes and corners       +3.6 ps           +4.5 ps
power                             29.66 mW          29.66 mW
static drop                       0.536%            0.536%
wire length                       129,553 um        129,615 um
line and branch coverage          96.7%, 95.7%      96.7%, 95.7%
================================  ================  ================

equiv proved all 4,037 registers' next states, clocks and resets and all 115
outputs equal to the patched synthesis, in 68 s. frozen reported 0 changes of
base layers, pins, pin order and outline, with 0 cells added, removed, resized or
moved and 15 nets rerouted. The goals held every setup and hold figure of every
mode and corner within 2 ps of part_signoff_10's. The hold figure moved by 0.9 ps
at FF on a scan input path (``scan_in[13]`` to ``u_mac_array.g_lane[0].u_lane.chan_i[8]/SI``)
that the change does not touch: the router moves neighbouring wires to make way.
bench, gatesim (bench on the patched synthesis and the ECO's final netlist),
coverage and mutants ran on the patched copy; the mutants check caught all of its
samples but the three control survivors 96, 103 and 109 that the release also
lists.

Not run
-------

Every check of the configuration ran. antenna, rebuilt, levels and faults have
nothing to judge in this configuration, as in the release's run.
