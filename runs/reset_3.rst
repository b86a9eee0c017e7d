reset_3: a CHANNEL write split by a core reset
==============================================

Release 1.6 made a register write held across a core reset take effect after
the reset. A CHANNEL write held the same way could still be left half done,
with its two copies in one bank different.

Fault
-----

A CHANNEL write becomes two macro writes on two clk edges, the row copy and
the column copy of the element. With bank 1 active (bank 0 the shadow bank),
a CHANNEL write of H[5,14] raised at 0 ns, and ``rst_n`` low from 8.64 to
10.82 ns (clk 941 ps, cfg_clk 7.963 ns), the core performed the write at the
edge before the top's registers reset. It issued the row copy to ``u_part2``
and entered state COLUMN. The reset edge then cleared the state and the
channel outputs, so the column copy to ``u_part7`` was never issued. The
request was still held, so after the reset the core performed it again, into
the new shadow bank, bank 1. Bank 0, active after the reset, held the new row
copy and the old column copy, and every vector on it was wrong.

In ``slp_config``, ``hold`` covered state ACK alone, and the channel block's
reset cleared ``chan_we`` and ``chan_data``.

Fix (commit da1ed0d)
--------------------

The column copy is due (``column_due``) from the row copy until it is issued.
Its element, bank and data are kept from the row copy in flops without
reset, so a core reset in between only delays the copy to the core's first
cycle after the reset, into the bank of the row copy. State COLUMN is held
through the reset while the request is held, as state ACK is, so the request
is acknowledged once and not performed again. A new request waits until the
due copy has been issued, so a request cut meanwhile by a register port reset
still gets its column copy and a later request keeps its own address and
data. The interface specification (Resets, rst_n) states the rule, and the
specification and the integration notes follow it. The crossing reasons are
unchanged, because the column copy no longer reads the register port's
fields.

Bench
-----

Two sweeps in reset_core (commits d2ec5f7 and 414a988; verification notes,
Register port and MBIST_STAT across resets):

- 42 CHANNEL writes into bank 0 with bank 1 active, split by a core reset
  from 14 ns before ``cfg_req`` to 50 ns after, with a vector on each bank.
  On release 1.6's ``slp_config.sv`` 5 steps fail in Verilator and 4 in the
  simulator of ``make bench``; on the mended RTL all pass in both.
- 34 CHANNEL writes held by a long core reset and cut by a register port
  reset in it, with a new request taken before the core's release. Four hand
  changes of the new logic each fail reset_core, three of them only in this
  sweep.

The working build's top sign-off, top_signoff_19, ran with the first sweep
alone and left survivor 101, the enable of the column copy's data stuck at 1,
which only the second sweep shows. top_signoff_20 catches it.

Layout and sign-off
-------------------

The top was synthesized and laid out again at 8 threads, with 4,952 registers,
ten more than 1.6. The partition's files are 1.4's. top_signoff_19 in the
working build passed every check but the record, as it ran without
``--record`` on a new layout. The clean build's top_signoff_20 recorded the
figures (``runs/release_9.rst``) and its DEF and GDS equal the working
build's.

================================  ====================  ====================
figure                            1.6 (top_signoff_18)  top_signoff_20
================================  ====================  ====================
verdict                           SIGNOFF PASS          SIGNOFF PASS
top cells, own logic              14,450                14,543
top setup, hold                   +63.0, +4.98 ps       +66.0, +7.14 ps
flat setup, hold (own check)      +33.9, +5.0 ps        +33.9, +7.0 ps
top cell area                     4,953.9 um2           4,947.5 um2
top power at TT                   244.19 mW             244.10 mW
top SLVT share (own check)        28.11%                27.42%
top hold buffers (tree report)    893                   1,022
skew of clk, all flops, SS        43.8 ps               44.8 ps
top static drop                   1.47%                 1.47%
mutants, all and control          29 of 30, 18 of 20    29 of 30, 18 of 20
================================  ====================  ====================

The worst hold slack now meets the +5 ps goal of release 1.4, and the SLVT
share meets 28.1%. The ten new flops lengthen ten scan chains: 110 of the 128
chains hold 291 flops, and ``doc/pins/slp_top_chains.csv`` was written again
from the new netlists (commit d3c0bfd).

Left open, in ``tb/pending``: the top's power of 244.10 mW against 243.87 mW
and the skew of 44.8 ps against 40.1 ps. No attempt was made on either.
