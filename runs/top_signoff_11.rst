top_signoff_11: make signoff of the netlists by units from a clean checkout
===========================================================================

``make THREADS=8 SIGNOFF_FLAGS=--record signoff`` ran from a clean clone of
commit e10f0f3 with an empty build folder, in 46 minutes up to the end of the
top's run. The partition's whole run (part_signoff_10) is SIGNOFF PASS. The top's
(top_signoff_11) is SIGNOFF FAIL on structure and crossings, so make stopped
there, and the ECOs were then built and signed off in the same clone with
``make signoff-eco-part`` and ``signoff-eco-top`` (eco_part_1, eco_top_1). The
layouts equal those of the working build bit for bit (final DEFs compared). The
console output is in ``runs/excerpts/top_signoff_11.txt``.

Figures
-------

========================================  ================  ================
figure                                    1.2               top_signoff_11
========================================  ================  ================
partition synthesized cells               17,009            17,146
partition setup, hold (all modes)         +44.1, +4.8 ps    +33.2, +3.6 ps
partition power, static drop              29.71 mW, 0.571%  29.66 mW, 0.536%
top synthesized cells, own logic          13,912            13,450
top setup, hold (all modes)               +51.4, +7.0 ps    +17.7, +2.3 ps
top hold at SS                            +21.2 ps          +13.1 ps
top hold buffers                          2,669             5,737
top cell area                             4,986.2 um2       5,280.2 um2
top power                                 244.16 mW         243.99 mW
top static drop                           1.47%             1.47%
top clock skew (sign-off's figure)        45.5 ps           52.6 ps
top port skew                             9.3 ps            26.2 ps
========================================  ================  ================

Failures
--------

::

    FAIL  structure    6 of 7 items passed, 36 s
            fail listed: 8 [[allow]] names that match no finding: unread_input cfg_wdata[24], ...
    FAIL  crossings    13 of 14 items passed, 84 s
            fail synchroniser/rst_n: cfg_rst_n to u_cfg_port.cfg_ack: stage 1 of 2 (u_cfg_port.cfg_ack)
            must feed one flip-flop of its own clock and nothing else, ... and 708 more

- structure: the register port by units keeps all 32 bits of its write data, so
  bits 24 to 31 are read now and their allow entries match nothing. The entries
  were removed (commit fffd6af); the top's run has not been repeated since.
- crossings: in func and mbist, sign-off's crossing check finds the raw resets
  ``cfg_rst_n`` and ``rst_n`` reaching 37 and 684 endpoints besides the
  synchronizers' first flops. The synchronizer's output is ``test_mode ? !rst_n :
  !stage2``, and test_mode is 0 by case analysis in those modes. Built as a unit,
  the multiplexer came out as an OA222 with a consensus term (``!rst_n | !stage2``)
  that still carries the raw reset once test_mode is 0, although the function no
  longer depends on it. Release 1.2's flat build made an AO21 that the constant
  closes. A trial with the synchronizer flattened into the top (T7) merged the
  multiplexer into the reset logic of the register port and failed in the same
  way. The multiplexer is now a kit cell in the RTL (ec7de9f), and the top was
  laid out again and signed off in top_signoff_12.

The project's own checks, ``make tree-report`` and ``make clock-trees`` were not
run on these files, since make stopped at the top's failure.
