reset_2: a register write held across a core reset
===================================================

Release 1.5 kept the core's acknowledge and access state through a core reset
while the register port's request was held, so that each request got one
``cfg_ack``. The same change dropped the rule of release 1.4's interface
specification that a request held across the reset is performed afterwards.

Fault
-----

A BANK swap raised at 0 ns, with BANK at 0 and the requester holding
``cfg_req`` until ``cfg_ack``, and ``rst_n`` low from 13.5 ns over four clk
edges (clk 941 ps, cfg_clk 8 ns): the core performed the swap before its
registers reset, and its acknowledge was crossing back. ``cfg_ack`` rose
31.8 ns after ``cfg_req``, and BANK and STATUS[0] then read 0. STEP, RADIUS
and GAIN writes behaved alike: a GAIN12 write of 959 read back 1024.

In ``slp_config``, ``hold`` (state ACK with the request high) kept the reset
from clearing ``state`` and ``core_ack``, and the state machine did not run
during the reset. The settings registers reset on the same edges, and the
held write was never performed again.

Fix (commit b34d9b5)
--------------------

A flag ``replay`` is set at each reset edge at which ``hold`` keeps the
acknowledge. In the first cycle after the reset the register write of the
held request is performed once more, with the address and data that the
register port keeps until the acknowledge has fallen. The state machine and
the acknowledge are unchanged, so the request still gets one ``cfg_ack``.
Channel writes are left out of the replay, since their effect is in the
channel memory, which the reset keeps, and the read data stay with the
acknowledge. The qualified crossing's reason in both grades' top
configurations names the extra read of the address and data, and the
interface specification, the specification and the integration notes give
the rule.

Bench
-----

``tb/slp_tb.sv`` (commits 7766676 and bd02eb9) changes reset_core's
split-handshake check to the rule and adds two sweeps, 382 split register
writes with a decoy address and 12 split CHANNEL writes (verification notes,
Register port and MBIST_STAT across resets). On release 1.5's
``slp_config.sv`` reset_core fails, in Verilator 13 of the 16 held split STEP
writes and 212 of the 382 writes, and in the simulator of ``make bench`` 12
and 214. On the mended RTL all twelve runs pass in both. Six hand changes of
the mended logic each failed reset_core with the sweep of 7766676.

Layout and sign-off
-------------------

The top was synthesized and laid out again from the mended RTL at 8 threads in
the working build, with 4,942 registers after synthesis. The
partition's stages ran again there because the checkout was new, and its DEF
and GDS came out equal to release 1.5's bit for bit.

The working build's whole run of the top, top_signoff_17, with the bench of
commit 7766676, passed every check but the record: its setup slack and excepted endpoints differed from
release 1.5's recorded figures, as a new layout does, and it ran without
``--record``. The clean build's run top_signoff_18 recorded them
(``runs/release_8.rst``).

================================  ====================  ====================
figure                            1.5 (top_signoff_16)  top_signoff_18
================================  ====================  ====================
verdict                           SIGNOFF PASS          SIGNOFF PASS
top cells, own logic              14,493                14,450
top setup, hold                   +83.3, +9.1 ps        +63.0, +4.98 ps
flat setup, hold (own check)      +33.9, +7.0 ps        +33.9, +5.0 ps
top cell area                     4,961.0 um2           4,953.9 um2
top power at TT                   244.15 mW             244.19 mW
top SLVT share (own check)        29.00%                28.11%
top hold buffers (tree report)    793                   893
skew of clk, all flops, SS        43.5 ps               43.8 ps
top static drop                   1.47%                 1.47%
mutants, all and control          29 of 30, 17 of 20    29 of 30, 18 of 20
================================  ====================  ====================

The worst hold path at FF is now in the scaler, from ``x_held[130]`` to
``operand_x[1][4]``: the launch flop sits behind the clock gate
``u_capture_gate`` and reaches its clock 29 ps before the capture flop. The
route stage's hold repair left a worst hold slack of +9.11 ps on global-route
parasitics, and the layout's own timing after detailed routing read +3.74 ps.
Sign-off reads +4.98 ps, 0.02 ps short of the +5 ps goal.

The scan chains changed with the new flop: 100 of the 128 chains hold 291
flops and invert, against 99. ``scripts/scan_chains.py --compare`` failed on
release 1.5's table (8 lines) and passes on the table written from the new
netlists.

In top_signoff_17 sign-off's mutant draw left survivors 15, 91, 93 and 108.
Survivor 108 is the register port's address enable stuck at 1, release 1.5's
survivor 109 under a new number, which release 1.5 had listed as invisible to
a legal requester. With the replay it is not: a requester that changes
``cfg_addr`` as it lowers ``cfg_req``, less than two clk cycles before the
core's last reset edge, gets the replayed write at the new address. The
held-write sweep now leaves a decoy address on the port and reads the decoy
back (commit bd02eb9). A hand-made copy of the mutant failed reset_core in 22
steps in both simulators, and top_signoff_18 catches survivor 108 in
reset_core: 29 of 30 mutants and 18 of 20 in control logic, against 29 and 17.

Left open, in ``tb/pending``: the top's hold slack of +4.98 ps against +5 ps,
its SLVT share of 28.11% against 28.1%, its power of 244.19 mW against
243.87 mW and the skew of 43.8 ps against 40.1 ps. No attempt was made on any
of them.
