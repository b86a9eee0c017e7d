eco_trial_part_1: metal-only ECO trial on the partition
=======================================================

A trial of the metal-only ECO stage on the routed partition of spares_1 (the
first layout with spare cells). In a scratch copy of the repository with its
own build folder, the RTL patch ``tests/cases/eco/slp_part_trial.patch`` was
applied and synthesized (``make synth-part``), the routed database and DEF of
spares_1 were copied to ``build/route/slp_part/``, and then:

::

    make metal-eco-part ECO_CHANGES=tests/cases/eco/slp_part_trial.eco
    signoff run signoff/slp_part_eco.toml --only frozen,equiv,rtl,slack,routing,drc,lvs \
      -j 4 --out build/signoff/slp_part_eco

The stage took 63 s at 4 threads, GDS, parasitics and views included. Six of
the seven sign-off items pass. **equiv fails**, with 38 registers undecided, so
the trial is not signed off.

Change
------

The BIST collar gets a register ``clear_hold``, set in the cycle after
``bist_clr``, which drops the compare results of that cycle. A read compare
issued together with a clear returns its data one cycle after the fail bits
were cleared, and without the mask it could set a fail bit of the new pass.
The register has a synchronous reset on ``rst_sync``.

All cells come from cluster c08, about 8 um east of the compare flops:

====================  ===============  ===============================================
spare                 cell             use
====================  ===============  ===============================================
spare_c08_sdfhx1_0    SDFHx1           ``clear_hold``, on clknet_leaf_158_clk
spare_c08_nor2x1_0    NOR2x1           D = bist_clr_q and not rst_sync
spare_c08_invx2_0     INVx2            compare_queue from its flop's QN
spare_c08_nand2x2_0   NAND2x2          not (compare_queue and not clear_hold)
spare_c08_invx2_1     INVx2            compare_chan from its flop's QN
spare_c08_nand2x2_1   NAND2x2          not (compare_chan and not clear_hold)
====================  ===============  ===============================================

The NAND outputs take over the functional loads of the two compare flops' QN
nets (one AO32 for the queue, two for the channel macros). The scan loads stay
on the old nets, so the chains are unchanged, and the spare flop stays out of
them with SE and SI on ``spare_c08_lo``. The stage created 6 nets and rerouted
12 (the frozen check counts 13 rerouted). The router's first iteration left 3
violations and its second 0, and check_antennas and check_drc found nothing.

Slack
-----

The stage's own figures, layout constraint set with extracted parasitics:

======  ======  ==========  ==========
corner  check   before      after
======  ======  ==========  ==========
SS      setup   +39.4 ps    +39.4 ps
SS      hold    +21.1 ps    +21.1 ps
FF      setup   +160.3 ps   +159.1 ps
FF      hold    +5.2 ps     +5.1 ps
======  ======  ==========  ==========

Sign-off's slack, all modes, against the sign-off run of spares_1:

============================  ==========  ===============
figure                        spares_1    eco_trial_part_1
============================  ==========  ===============
setup, all modes and corners  +44.1 ps    +44.1 ps
hold, all modes and corners   +4.8 ps     +4.7 ps
============================  ==========  ===============

The new paths, from a timing session on the ECO's database with the layout
constraint set: into the spare flop's D +116.4 ps setup and +63.3 ps hold at
SS, +36.6 ps hold at FF, and through the NAND gates into the fail bits at least
+671.5 ps setup at SS and +40.4 ps hold at FF.

Sign-off items
--------------

::

    PASS  frozen       4 of 4 items passed, 61 s
    PASS  lvs          7 of 7 items passed, 86 s
    PASS  routing      6 of 6 items passed, 318 s
    PASS  slack        72 of 72 items passed, 489 s
    PASS  rtl          7 of 7 items passed, 569 s
    ERROR equiv        5 of 6 items passed, 749 s
            error registers: 38 of 3903 registers' next states are undecided:
            u_mac_array.g_lane[0].u_lane.product_iq[10], ... and 33 more
    PASS  drc          3 of 3 items passed, 814 s

frozen reported 0 changes for base layers, pins, pin order and outline, with 0
cells added, removed, resized or moved. Every filler stands where it stood.
rtl proved 3,191 of 3,903 registers and left the rest to its random runs (0
differences in 64 runs), as in spares_1 (3,190 of 3,902). Neither rtl nor equiv lists
``clear_hold`` or the spare flop among the points left unproved, so both paired
``spare_c08_sdfhx1_0`` with ``u_collar.clear_hold`` and proved it without a
rename or an except entry.

The 38 undecided registers of equiv are all ``product_iq`` bits of lane 0's
multipliers, which the change does not touch. The patched RTL's synthesis
built those products differently from the release's: the cone of
``product_iq[10]`` has 173 cells there against 167 in the release's netlist,
which the layout carries. The equivalence check of spares_1 proved all 3,902
registers, because there both netlists have the same products. Two attempts
did not help and are not kept:

- a synthesis of the patched RTL that follows the operator choices of the
  release's synthesis, taken from a new run of it that gave the release's
  netlist byte for byte: 68 of 73 operators followed them, and equiv still
  left the same 38 registers undecided;
- the mask written on the fail bits' update instead of the compare terms: the
  cone of ``product_iq[10]`` again came out at 172 cells, so equiv was not run
  on it.

We wrote no except entry, since the check names no wrong register but cannot
decide them. A proof of the ECO's netlist against the patched RTL with the
project's equivalence set-up (tools notes, Equivalence), with the patched
synthesis's stages as hints, did not decide either, which the set-up counts as
a fail. It found no partner for 183 registers of its reference, and listed 607
points, mostly spine outputs, that differ once the registers are paired by
name or behaviour. Sign-off's rtl check proved all 115 outputs of the same
netlist equal to the patched RTL, so we take those points to follow from the
unpaired registers, but we did not show it. Run again with the stages of the
release's synthesis as hints, it was inconclusive in the same way (105 points
undecided, the same 183 registers without partner). As a control, the same
set-up proved spares_1's routed netlist equal to the unpatched RTL, with the
release's stages, in under a minute. So the set-up works on a routed netlist,
and what stops it here is the ECO's netlist against the patched RTL, for a
reason we did not find. The excerpts are in
``tools/excerpts/eco_trial_part_1.txt``.

The first run took 33 minutes of its 40-minute budget. The ECO's own registers are
therefore proved only by the rtl check. That the rest of the partition is the
release's rests on the stage's own check that no pin of another cell moved
but the three that the list names, and for the products on the rtl check's
random runs.

Checks of the stage
-------------------

``make metal-eco-cases`` on the same start refused all ten lists of
``tests/cases/eco`` with their own messages. The stage's checks that no list
can reach were each seen to fail once, in a scratch copy of the script with a
bad edit inserted:

::

    ECO refused: after the edits: 1 cells were removed
    ECO refused: u_collar.expected$_DFF_P_/D moved from _04113_ to eco_clear_hold_d without being named
    ECO refused: after routing: cell FILLER_0_1509 changed from FILLER_ASAP7_75t_L {82026 540} R0 PLACED
      to FILLER_ASAP7_75t_L {82080 540} R0 PLACED

A change list with the spare flop's D on ``bist_clr_q``'s QN instead of the
reset gate went through the stage, and sign-off then failed both equiv and rtl
on the three fail bits. Its notes named ``u_collar.clear_hold`` and
``spare_c08_sdfhx1_0`` as registers without a partner, which is how the checks
show an unpaired spare.

The partition's bench passed all ten runs on the patched RTL (``make
bench-part`` in the scratch copy). It was not run on the ECO's netlist.

Not done
--------

- A passing equiv. Sign-off's equiv and the project's own equivalence set-up
  both leave the lane 0 products undecided.
- The whole sign-off run of the ECO (bench, mutants, gatesim, crossings, ir,
  electrical and the rest) and the top against the partition's new views.
- A bench case that issues a read compare together with a clear.
