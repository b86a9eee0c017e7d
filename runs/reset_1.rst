reset_1: the register port and the BIST status across one-sided resets
======================================================================

Three faults of release 1.4's top showed at its ports with legal input, each
when one side of a crossing was reset and the other was not. All three are in
the top's RTL; the partition's RTL is unchanged.

Faults and causes
-----------------

- A bank swap raised just after ``cfg_rst_n`` fell was performed twice. The
  port's take was closed only by the synchronized reset, which reaches the
  port's registers at the third edge. A request raised after the first edge
  that samples the reset low was taken at the second, crossed, and was
  performed; the reset then cleared the request, and the request that the
  requester still held was taken again after the release.
- A core reset while the acknowledge crossed back answered the next request.
  The reset cleared ``core_ack``, the core's state machine and the request
  synchronizer, while the register port still held the request. The core
  performed it again and raised a second acknowledge, which reached
  ``cfg_ack`` after the requester had lowered ``cfg_req`` and raised its next
  request. That request was never performed, and a read completed with the
  reset read data, 0.
- MBIST_STAT read done without the fail bits after a failing run. A core
  reset cleared ``done`` and the fail bits on the same clk edge, and the TAP,
  which masks the fail bits with its synchronized done, saw done for two more
  ``tck`` edges.

Fix (commit 6dd8d74)
--------------------

- ``slp_cfg_port``: the take is closed by ``cfg_open``, the raw ``cfg_rst_n``
  and the synchronizer's release, from the reset's assertion. The address and
  data load without it, so a take that the assertion cuts at the edge carries
  its own fields. Neither synchronizer is reset, so each side sees the other's
  handshake through its own reset. ``cfg_ack`` stays high from its rise until
  the request falls.
- ``slp_config``: a core reset keeps the state machine in ACK, with
  ``core_ack`` and the read data, while the request is held. A request that
  was acknowledged is therefore not performed again, and one that was not is
  performed after the reset.
- ``slp_mbist``: the fail bits are written only on the edge where done rises,
  and neither a run's start nor a core reset clears them.

The crossing entries of both grades' top configurations name the raw
``cfg_rst_n`` at the request flop as a crossing of its own, and their reasons
describe the new behaviour. The later credit count of release 1.4's top ECO
(``credit_late`` in the sequencer) went into the RTL with the same commit, so
the top's layout needs no ECO.

Bench
-----

Three sweeps were added (commit 9def17b; the verification notes give their
steps). On the RTL of e651d9f they failed, and on the mended RTL all twelve
runs pass:

==========  ==================================================  ==============  =========
run         sweep                                               e651d9f         mended
==========  ==================================================  ==============  =========
reset_cfg   48 swaps raised while ``cfg_rst_n`` is low          16 steps fail   pass
reset_core  80 core resets against a STEP write or GAIN1 read   20 steps fail   pass
reset_tap   21 core resets against the capture of MBIST_STAT    14 steps fail   pass
==========  ==================================================  ==============  =========

Nine single changes of the mended logic, made by hand in scratch copies, were
each caught by one sweep. Four changes are caught by none, and by our reading
of the RTL none of them changes a port; the verification notes list them.
Sign-off's own mutant draw left one survivor in the new logic (top_signoff_15):

::

    note: survivor 109 (control): rtl/slp_cfg_port.sv:57: u_cfg_port.idle_req stuck at 1 as the condition of 'if (idle_req) begin', in the logic of u_cfg_port.core_addr

With the enable stuck, the address and data follow the port's inputs during a
request. The four-phase rule holds them stable from ``cfg_req``'s rise to
``cfg_ack``, and the core reads them only before it acknowledges, so no legal
requester sees the change. The mutant check passed, 29 of 30 and 17 of 20.

Layout and sign-off
-------------------

The top was synthesized and laid out again from the mended RTL at 8 threads;
the partition's files are release 1.4's, rebuilt from the same sources. The
whole runs in the working build:

================================  ====================  ====================
figure                            1.4 (top_signoff_14)  top_signoff_15
================================  ====================  ====================
verdict                           SIGNOFF PASS          SIGNOFF PASS
top cells, own logic              14,506                14,493
top setup, hold                   +53.5, +8.6 ps        +83.3, +9.1 ps
flat setup, hold (own check)      +33.9, +7.0 ps        +33.9, +7.0 ps
top cell area                     4,955.8 um2           4,961.0 um2
top power at TT                   244.24 mW             244.15 mW
top SLVT share (own check)        27.95%                29.00%
top hold buffers (tree report)    841                   793
skew of clk, all flops, SS        40.4 ps               43.5 ps
top static drop                   1.47%                 1.47%
================================  ====================  ====================

part_signoff_13 gave part_signoff_12's figures to the last digit. The
project's 39 own checks and cases pass on these files, and both levels' pins
are as in ``doc/pins/``.

The scan chain table for chip integration had last been written from
top_signoff_9, release 1.1 (chains of 281 to 283 flops). ``make pins`` wrote it
from top_signoff_15's netlists: 128 chains of 290 to 291 flops, 252 to 253 of
them in the partition, 99 inverting. ``scripts/scan_chains.py --compare``, now
a step of ``make signoff``, failed on the old table (128 lines differ) and
passes on the new one.

Left open: the SLVT share of 29.00% and the skew of 43.5 ps miss the figures
that release 1.4 was held to (28.1% and 40.1 ps), and the power of 244.15 mW
still misses 243.87 mW. No attempt was made on any of them in this run.
