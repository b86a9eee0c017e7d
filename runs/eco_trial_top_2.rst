eco_trial_top_2: metal-only ECO trial on release 1.1's top
==========================================================

The trial of eco_trial_top_1 (the output's credit returns a cycle later,
through ``credit_late`` in the output FIFO) was made again on the routed top of
release 1.1, whose repair nets have other names than spares_1's. In a scratch
clone of commit eb6f982 with its own build folder, the RTL patch
``tests/cases/eco/slp_top_trial.patch`` was applied and synthesized (``make
synth-top``, 13,932 cells), the top's routed database and DEF, the partition's
GDS and the hand-off files of the clean build of a091b23 were copied into its
build folder, and then:

::

    make THREADS=4 metal-eco-top ECO_CHANGES=tests/cases/eco/slp_top_trial.eco
    signoff run signoff/slp_top_eco.toml --only frozen,equiv,rtl,slack,routing,drc,lvs \
      -j 4 --out build/signoff/slp_top_eco

The change list is now the one for 1.1's top. It uses two spares of cluster
c15, 3 um west of ``u_out_fifo.credit_return``: ``spare_c15_sdfhx1_0`` becomes
``credit_late`` on credit_return's leaf ``clknet_leaf_43_clk``, with D on
credit_return's old D (``net29146``), and ``spare_c15_nor2x1_0`` gives
credit_return ``credit_late`` and not the reset, taken from ``net28553``, a
leaf of the core's reset tree 7 um away. The list of eco_trial_top_1 needed an
inverter as well, because the reset leaf near c15 was inverted there.

All seven items pass (SIGNOFF PARTIAL, since the others were left out).
Excerpt: ``runs/excerpts/eco_trial_top_2.txt``.

=======================================  ===============================
figure                                   eco_trial_top_2
=======================================  ===============================
spare cells used                         2 (SDFHx1, NOR2x1)
nets rerouted (stage / frozen check)     6 / 31
cells added, removed, resized, moved     0, 0, 0, 0
base layers, pins, pin order, outline    0 changes
equiv                                    4,957 of 4,957 registers proved
rtl                                      4,973 of 4,973 registers proved
setup, all modes and corners             +1.6 ps (release 1.1: +1.6 ps)
hold, all modes and corners              +0.5 ps (release 1.1: +0.5 ps)
DRC, sampled windows                     0 markers (141 of 703 windows)
=======================================  ===============================

The stage's own slack figures (layout constraint set, its own extraction)
were the same before and after: setup -26.1 ps at SS (``u_part2/scan_en``,
which sign-off times at +1.6 ps overall), hold +0.1 ps at FF. Neither the
bench nor the whole sign-off ran on the ECO's netlist, and DRC covered only the
sampled windows.
