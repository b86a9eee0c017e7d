eco_trial_top_3: metal-only ECO trial on release 1.2's top
==========================================================

The trial of eco_trial_top_2 (the output's credit returns a cycle later,
through ``credit_late`` in the output FIFO) was made again on the routed top of
release 1.2, whose repair and clock nets have other names than 1.1's. In a
scratch clone of commit 43aabab with its own build folder, the RTL patch
``tests/cases/eco/slp_top_trial.patch`` was applied and synthesized (``make
synth-top``, 13,932 cells), the top's and the partition's routed folders and
the hand-off files of the clean build of fdee70a (top_signoff_10) were copied
into its build folder, and then:

::

    make THREADS=4 metal-eco-top ECO_CHANGES=tests/cases/eco/slp_top_trial.eco
    signoff run signoff/slp_top_eco.toml --only frozen,equiv,rtl,slack,routing,drc,lvs \
      -j 4 --out build/signoff/slp_top_eco

The change list is now the one for 1.2's top (commit 97a287a). It uses two
spares of cluster c15, 6 um west of ``u_out_fifo.credit_return``:
``spare_c15_sdfhx1_0`` becomes ``credit_late`` on credit_return's leaf
``clknet_leaf_82_clk``, with D on credit_return's old D (``net28679``), and
``spare_c15_nor2x1_0`` gives credit_return ``credit_late`` and not the reset,
taken from ``net8438``, a leaf of the core's reset (the output of ``_16534_``
through buffers) 2 um from the cluster.

The first sign-off call stopped drc and lvs at once, because the scratch build
folder had no ``build/route/slp_part/slp_part.gds``; with that folder copied
too, the call was made again. All seven items pass (SIGNOFF PARTIAL, since the
others were left out). Excerpt: ``runs/excerpts/eco_trial_top_3.txt``.

=======================================  ===============================
figure                                   eco_trial_top_3
=======================================  ===============================
spare cells used                         2 (SDFHx1, NOR2x1)
nets rerouted by the stage               6
cells added, removed, resized, moved     0, 0, 0, 0
base layers, pins, pin order, outline    0 changes
equiv                                    4,957 of 4,957 registers proved
rtl                                      4,973 of 4,973 registers proved
setup, all modes and corners             +51.4 ps (release 1.2: +51.4 ps)
hold, all modes and corners              +7.0 ps (release 1.2: +7.0 ps)
DRC, sampled windows                     0 markers (141 of 703 windows)
=======================================  ===============================

Neither the bench nor the whole sign-off ran on the ECO's netlist, and DRC
covered only the sampled windows. The partition's trial stays as recorded in
eco_trial_part_1.
