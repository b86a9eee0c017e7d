eco_trial_top_1: metal-only ECO trial on the top
================================================

A trial of the metal-only ECO stage on the routed top of spares_1. In a scratch
copy of the repository with its own build folder, the RTL patch
``tests/cases/eco/slp_top_trial.patch`` was applied and synthesized (``make
synth-top``), the top's routed database and DEF, the partition's GDS and the
hand-off views of spares_1 were copied into its build folder, and then:

::

    make metal-eco-top ECO_CHANGES=tests/cases/eco/slp_top_trial.eco
    signoff run signoff/slp_top_eco.toml --only frozen,equiv,rtl,slack,routing,drc,lvs \
      -j 4 --out build/signoff/slp_top_eco

The change list of this trial is the one of commit d81606e. The file now holds
the list for release 1.1's top (eco_trial_top_2). The stage took 107 s at 4 threads, GDS and parasitics included, of which the
detailed route was 8.5 s. All seven sign-off items pass (SIGNOFF
PARTIAL, since the others were left out), in 33 minutes.

Change
------

The output FIFO returns a vector's credit to the sequencer one cycle later,
through a new register ``credit_late`` beside the output, with a synchronous
reset. The credit only lets the sequencer start a new vector, so by our reading of
the sequencer a later credit can delay a start but never lets one overrun the
FIFO.

All cells come from cluster c15, 5 um north of ``u_out_fifo.credit_return``:

====================  ===============  ===============================================
spare                 cell             use
====================  ===============  ===============================================
spare_c15_sdfhx1_0    SDFHx1           ``credit_late``, on credit_return's leaf
                                       clknet_leaf_76_clk, D on credit_return's old D
spare_c15_invx2_0     INVx2            rst from net29232, a leaf of the inverted core
                                       reset
spare_c15_nor2x1_0    NOR2x1           D of credit_return = credit_late and not rst
====================  ===============  ===============================================

The old D net already carries the reset, since synthesis folded it into the
AND gate of the credit, so the spare flop needs no gate of its own. The stage
created 3 nets and rerouted 7 (the frozen check counts 13 rerouted). The
router's first iteration left 9 violations and its second 0, and
check_antennas and check_drc found nothing.

Slack
-----

The stage's own figures, layout constraint set with extracted parasitics:

======  ======  ==========  ==========
corner  check   before      after
======  ======  ==========  ==========
SS      setup   +11.2 ps    +11.1 ps
SS      hold    +22.9 ps    +22.9 ps
FF      setup   +220.5 ps   +220.5 ps
FF      hold    +6.3 ps     +6.2 ps
======  ======  ==========  ==========

Sign-off's slack, all modes, against the sign-off run of spares_1:

============================  ==========  ===============
figure                        spares_1    eco_trial_top_1
============================  ==========  ===============
setup, all modes and corners  +10.5 ps    +10.5 ps
hold, all modes and corners   +6.2 ps     +6.2 ps
============================  ==========  ===============

The new paths, from a timing session on the ECO's database with the layout
constraint set: into the spare flop's D +110.1 ps setup at SS and +56.5 ps hold
at FF, and through the NOR gate into credit_return +218.2 ps setup at SS and
+29.7 ps hold at FF.

Sign-off items
--------------

::

    PASS  frozen       4 of 4 items passed, 197 s
    PASS  lvs          7 of 7 items passed, 460 s
    PASS  equiv        6 of 6 items passed, 667 s
    PASS  slack        96 of 96 items passed, 755 s
    PASS  rtl          6 of 6 items passed, 792 s
    PASS  routing      6 of 6 items passed, 903 s
    PASS  drc          3 of 3 items passed, 2001 s
            note: the deck ran on 141 of the die's 703 windows; --seed draws others

frozen reported 0 changes for base layers, pins, pin order and outline. equiv
proved 4,965 of 4,965 registers against the patched RTL's netlist, and rtl
4,981 of 4,981 against the RTL. Neither lists the spare flop among its unproved
points, so both paired ``spare_c15_sdfhx1_0`` with ``u_out_fifo.credit_late``
without a rename or an except entry. The top's bench passed all twelve runs on
the patched RTL (``make bench`` in the scratch copy), latency and stalls among
them. It was not run on the ECO's netlist.

The top's later database
------------------------

While this trial ran, the working build's top was laid out again (after
a091b23, which keeps the soft blockages of the edge strips). Its repair nets
have other names, so this change list does not fit it: ``net29261`` exists
there but is no longer credit_return's D. A list written for that database
(credit_return's D is ``net29146``, and ``net28553``, a leaf of the true core
reset 7 um from c15, takes the inverter's place) went through the stage with 2
cells and 6 nets rerouted. No sign-off was run on it, because the top was being
rebuilt again at the time.

Not done
--------

- The whole sign-off run of the ECO, and DRC on the windows that this draw
  left out.
- The trial on the top that release 1.1 carries (made in eco_trial_top_2).
