Verification
============

The top ``slp_top`` and the partition ``slp_part`` each have a self-checking
testbench of their own, ``slp_tb`` in ``tb/slp_tb.sv`` and ``slp_part_tb`` in
``tb/slp_part_tb.sv``. Both take their arithmetic from the reference model,
redone in SystemVerilog in ``tb/slp_ref_pkg.sv``, and both were written from
the Uvularia-SLP specification and the Uvularia-SLP interface specification.
A bench drives and watches only its design's ports. It has no hierarchical
reference into the design, no DPI, no parameter override and no file output,
so the same bench runs on the RTL and on netlists.

Top bench
---------

How the top bench checks
~~~~~~~~~~~~~~~~~~~~~~~~

Every output vector is compared, beat by beat, with the reference result of
its input vector. The register model keeps a version of the settings and of
the active channel bank for every write that a vector start copies, and one of
the gains for every gain write. A vector must match one version of each, no
older than the one the previous vector used and no older than the newest one
acknowledged before its last input beat, as the Register port section of the
interface specification demands.

Besides the scoreboard, monitors run in every run:

- framing of the input stream, with the drop count that DROPS must show
- ``m_axis_tvalid``, ``tdata`` and ``tlast`` held while the sink stalls, no gap
  inside an output vector, ``tlast`` on beat 7 alone
- ``s_axis_tready`` and ``m_axis_tvalid`` low from the fall of ``rst_n``
  until the second clk edge that samples it high, checked 10 ps after the fall
  and at both edges of clk, and no unknown value on the stream ports after it.
  The stream monitors restart at the fall, where the ports close
- the register port handshake, and ``cfg_ack`` and ``cfg_rdata`` low from the
  fall of ``cfg_rst_n`` in the same way
- the resets that the bench itself applies. ``rst_n`` and ``cfg_rst_n`` must
  fall between two edges of their clocks, at least 10 ps before the next, and
  stay low over at least two rising edges, as the specification requires. A
  shorter reset fails the run, so no check relies on one
- a model of the TAP controller, against which ``tdo`` must be 0 outside the
  shift states

``tb/run.sh`` builds the bench once with Verilator and runs the twelve runs by
name (``+test=NAME``). A run passes when its last line is ``BENCH PASS``.
``TB_OUT`` names the build folder, which is ``build/tb`` by default. The
reset_tap run also takes a faulty macro through the macro models' plusargs,
in ``tb/run.sh`` and in design.json alike.

Runs of the top bench
~~~~~~~~~~~~~~~~~~~~~

==========  ====================================================================
run         what it checks
==========  ====================================================================
workload    48 vectors back to back with the sink ready, STATUS busy bits and
            queue count under load, the mean output spacing
latency     64 vectors 128 cycles apart whose arrivals cover every residue of
            the 16-cycle slot pair, the port-to-port latency
stalls      random sink stalls, then a full stall that must hold 128 vectors in
            the queues and 3 in the output FIFO with ``s_axis_tready`` low
reset_core  a core reset that cuts an input vector and a TAP scan, with a BANK
            read held across it that must return 0, then a reset over two
            edges while the partitions are busy, with a vector offered at its
            release and vectors on both contexts, on one context and after
            both went idle, then 16 resets over two edges with the partitions
            busy, asserted in each cycle of the slot pair in turn after a bank
            swap, STEP or GAIN write and a dropped vector, each followed by two
            vectors on the reset settings and reads of DROPS and STATUS, then
            a reset with a vector held at the stalled sink. Both stream ports
            must have been high at the fall of some reset. Then 80 core resets
            that split a register access, swept against ``cfg_req``, 382 that
            split a BANK, STEP, RADIUS2 or GAIN12 write, and 12 that split a
            CHANNEL write, followed by vectors on both banks. Then 42 that
            split a CHANNEL write into bank 0 with bank 1 active, and 34 long
            ones in which a register port reset cuts such a write and a new
            request is taken, each followed by a vector on each bank
reset_cfg   register port resets over two edges that cut reads and setting
            writes, and one that falls while ``cfg_ack`` is high with a read's
            data, with traffic running. Then 48 bank swaps raised while
            ``cfg_rst_n`` is low, and vectors on the bank they leave active
reset_tap   TAP resets in Shift-DR and Shift-IR, IDCODE selected after each.
            Then 21 core resets swept against the capture of MBIST_STAT, each
            after a complete run that finds a stuck cell in ``u_part0``'s queue
bank_swap   five bank swaps under traffic, channel writes that wait for the
            vectors still reading the new shadow bank (at most 256 cycles)
settings    16 random STEP, RADIUS and GAIN writes under traffic
framing     malformed vectors of the three kinds among good ones, DROPS
registers   reset values, read-back, read-only and unmapped addresses, both
            banks, STATUS with the sink stalled, and register accesses in test
            mode with ``scan_en`` low and the resets high
mbist       IDCODE and bypass, MBIST_STAT after core resets, two complete runs
            whose every capture is held to both bounds of a run's length, a run
            aborted by MBIST_CTRL and one by the TAP reset, a run that a core
            reset starts with the run bit still set, held to the same bounds
            from the release, then vectors on both banks without channel
            writes, which must give zero samples, and vectors on a new channel
golden      16 vectors against the golden files in ``tests/cases/golden``
==========  ====================================================================

In the mbist run, done must not be captured earlier than 3,200 clk cycles
after Update-DR of the run bit, and must be captured at every poll from 3,300
cycles plus the crossings on. We allow one tck for the update itself, three
clk cycles for the run bit's synchronizer and three tck for that of done,
which is 88 clk cycles. Both banks hold a full channel before the BIST, so a
word that a run leaves unwritten shows in the samples after it.

Resets in the top bench
~~~~~~~~~~~~~~~~~~~~~~~

The core and register-port resets enter two-flop synchronizers as data.
Counting the first clk edge that samples ``rst_n`` low as edge 1, the top's
registers reset at edge 3 and the partitions' at edge 4. Both edges fall inside
the window in which the stream ports are closed, so the bench sees them only
through the state after the release. It therefore applies the shortest reset
that the specification allows, two edges, in 18 of reset_core's 19 core resets.
After the 16 in the slot pair, the settings, the active bank, DROPS and STATUS
must be at their reset values, seen in the next vectors and in register reads.
Resets over fewer than two edges have no defined effect and are not applied.

Each new check was seen to fail once on a bad input, in Verilator through
``tb/run.sh`` and in the simulator of ``make bench``. The RTL inputs were
scratch copies of ``rtl/`` with one change, and the bench inputs scratch copies
of ``tb/slp_tb.sv``.

=================================================  ==========  ==================================================
bad input                                          run         first failure of the check
=================================================  ==========  ==================================================
``s_axis_tready`` without the raw ``rst_n`` gate   reset_core  s_axis_tready 1 just after rst_n fell
``m_axis_tvalid`` without the raw ``rst_n`` gate   reset_core  m_axis_tvalid 1 just after rst_n fell, in the
                                                               reset at the stalled sink
``cfg_ack`` without the raw ``cfg_rst_n`` gate     reset_cfg   cfg_ack 1 just after cfg_rst_n fell
``cfg_rdata`` without the raw ``cfg_rst_n`` gate   reset_cfg   cfg_rdata 00000002 just after cfg_rst_n fell
synchronizer that resets only after three edges    reset_core  DROPS 3 and STATUS 0x107 after a two-edge reset,
low                                                            vectors on the old settings
active bank kept through the core reset            reset_core  held BANK read returns 1
DROPS kept through the core reset                  reset_core  DROPS 2 after the first of the 16 short resets
bench: one reset over a single clk edge            reset_core  rst_n held low over 1 rising edge
bench: ``rst_n`` falling on a clk edge             reset_core  rst_n fell on a clk edge
bench: reset at the sink with tvalid low           reset_core  no core reset fell with both stream ports high
bench: register port resets over one edge          reset_cfg   cfg_rst_n held low over 1 rising edge
bench: the cut acknowledge moved off ``cfg_ack``   reset_cfg   no register port reset fell with cfg_ack high
=================================================  ==========  ==================================================

The reset_core run also sweeps core resets against register accesses from
the ports alone, as the next section describes.

Register port and MBIST_STAT across resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three sweeps apply one reset at a range of times against a register access or
a capture of MBIST_STAT. Each runs at the end of its run, with no traffic, and
holds the rules that the Resets and TAP sections of the interface
specification give for a reset of one side:

- a request raised while ``cfg_rst_n`` is low, and held until ``cfg_ack``, is
  performed exactly once after the release
- every request gets exactly one ``cfg_ack`` however a core reset splits its
  handshake. A read returns the value of its register before or after the
  reset. A register write whose ``cfg_req`` is still high at the third clk
  edge that samples ``rst_n`` high, where the core leaves its reset, reads
  back as written, and a bank swap leaves bank 1 in BANK and STATUS[0]. One
  whose ``cfg_req`` fell before may read either value. A CHANNEL write is
  whole, in both copies, in the bank that was the shadow bank when the core
  performed it, and the other bank keeps its element. A register port reset
  that cuts it while the core is in reset leaves it whole in that bank or in
  none
- after a core reset, MBIST_STAT reads the completed run's whole status until
  two rising edges of ``tck`` after the BIST controller resets, at the third
  clk edge of the reset, and then 0 until a run completes

The register port sweeps drive the port from a four-phase requester that no
reset reaches, outside the bench's access server. It changes its outputs
0.2 ns after the ``cfg_clk`` edge at which it decides, as a flop would.
Verilator otherwise lets the design sample a bench assignment made at an edge
at that same edge, one edge earlier than the standard's order, and a split
handshake then ends differently. While a sweep runs, the bench counts the
rises of ``cfg_ack``. Each access must see exactly one, none may come while the
requester is idle, and a rise must come at an edge at which the port has
sampled ``cfg_req`` high, and at the edge before it. The acknowledge crosses
back through two flops, so a rise at the first edge of a new request answers
an older one.

==========  ===================  ==============================================  ===========================================
run         reset                sweep                                           checked at each step
==========  ===================  ==============================================  ===========================================
reset_cfg   ``cfg_rst_n`` over   48 steps, falling 0.25 to 7.75 ns after a       BANK and STATUS[0] show exactly one swap.
            2 to 4 edges         ``cfg_clk`` edge in steps of 0.5 ns. A bank     After the sweep, four vectors must use
                                 swap rises just after the first edge that       the bank that BANK names
                                 samples the reset low, or after its last low
                                 edge, and is held until ``cfg_ack``
reset_core  ``rst_n`` over       80 steps, falling 2 to 41.5 ns after            a split GAIN1 read returns the value
            2 to 4 edges         ``cfg_req`` rises in steps of 0.5 ns. The       written before it or 1024, and a GAIN1
                                 split access is a STEP write of 3 or a read     read after it 1024. STEP reads 4 after a
                                 of GAIN1, and the next access, raised at the    STEP write of 4, 2 after a GAIN1 read, 3
                                 edge that finds ``cfg_ack`` low, a STEP write   after a write of 3 whose ``cfg_req`` was
                                 of 4 or a read of GAIN1                         held past the core's release, and
                                                                                 otherwise 2 or 3. After the sweep every
                                                                                 register holds its reset value
reset_core  ``rst_n`` over       382 steps: the example of the next paragraph    the register reads its reset value before
            2 to 4 edges         for a BANK swap and a GAIN12 write, then 95     the write, one ``cfg_ack``, none in the 3
                                 for each of a BANK swap, STEP 6, RADIUS2 1200   edges after it, and the write read back
                                 and GAIN12 959, falling 2 to 49.4 ns after      as written, with STATUS[0] 1 after a
                                 ``cfg_req`` in steps of 0.5 ns. The requester   swap, where ``cfg_req`` was held past
                                 leaves GAIN3's address on ``cfg_addr`` (GAIN4   the core's release, either value where
                                 for a GAIN3 write) as it lowers ``cfg_req``.    it fell before. The decoy holds 1024
                                 A reset over two edges follows each step
reset_core  ``rst_n`` over       12 CHANNEL writes of distinctive elements       one ``cfg_ack``. Four vectors on bank 0
            2 to 4 edges         into shadow bank 1, falling 2.5 to 43.2 ns      and, after a swap, four on bank 1 match
                                 after ``cfg_req``                               the model, which holds every element in
                                                                                 bank 1
reset_core  ``rst_n`` over       42 CHANNEL writes of new elements into shadow   one ``cfg_ack``. A vector on bank 0 and,
            2 to 4 edges         bank 0 with bank 1 active, falling 14 ns        after a swap, one on bank 1, each drawn
                                 before to 50 ns after ``cfg_req``, in steps     so that the old and the new element give
                                 of 0.25 ns from 6 to 12 ns, on both phases      different outputs, show the new element
                                 of ``cfg_clk`` against clk. The first step      in exactly one bank and the old one in
                                 is H[5,14] = 0x04FE7B at 8.64 ns over two       the other: bank 0 where ``cfg_ack`` rose
                                 edges                                           before ``rst_n`` fell, bank 1 where
                                                                                 ``cfg_req`` rose after the top's
                                                                                 registers reset, either in between
reset_core  ``rst_n`` over 110   34 CHANNEL writes into shadow bank 0 with       no ``cfg_ack`` for the cut write, one
            to 150 edges, and    bank 1 active, falling 3 to 15 ns after         after the core's release for the new
            ``cfg_rst_n`` over   ``cfg_req``, 6.5 to 10.25 ns in steps of        request. GAIN reads back as written.
            2 or 3 edges in it   0.25 ns on both phases. ``cfg_req`` falls       Vectors on both banks show the cut write
                                 with the register port reset, and a GAIN        whole in bank 0 or in no bank, bank 1's
                                 write or a CHANNEL write of another element     old element, and the new element whole
                                 is raised once the port takes requests and      in bank 1. The sweep must find the write
                                 taken before ``rst_n`` rises                    in effect at the smallest margin with
                                                                                 both kinds of new request, and abandoned
                                                                                 at one edge fewer
reset_tap   ``rst_n`` over       21 steps, falling 1 to 57.47 ns before the      the capture reads the run's status
            3 edges              ``tck`` edge that captures MBIST_STAT, in       (0x0000007) up to the first ``tck`` edge
                                 steps of three clk periods, each after a        after the controller's reset, 0 from the
                                 complete run. Even steps clear the run bit      third, and one of the two at the second.
                                 before the reset, odd ones leave it set, so     The capture after it reads 0. Every
                                 that the reset starts the next run              capture of the polls must read 0 or
                                                                                 0x0000007
==========  ===================  ==============================================  ===========================================

In reset_core the bench takes the core's release as the third clk edge that
samples ``rst_n`` high, and a write's ``cfg_req`` as held past it where it
falls later. In a BANK swap raised at 0 ns, with ``rst_n`` low from 13.5 ns
over four edges, the core has performed the swap before its registers reset,
and ``cfg_ack`` rises at 31.8 ns. BANK must then read 1. Where the registers
reset before the first ``cfg_clk`` edge that could sample the request, the
split read returns 1024. That bound applies to the resets up to 4.5 ns after
``cfg_req``. The bench counts the held writes that the core could have
performed before its registers reset, at the third clk edge after the
``cfg_clk`` edge that samples ``cfg_req`` at the earliest, apart from those
it could not. The count is its own estimate, and no check depends on it.

The faulty macro of reset_tap is a cell of ``u_part0``'s queue, word 250 bit
13, stuck at 1, so a complete run reads 0x0000007 (done, any fail, fail bit 0).
The bench takes the expected fail bit from ``+fault_macro`` and fails the run
if it names no single macro. The run's 16 vectors use queue words 0 to 31, so
only the March reaches the cell and the run's other checks are unchanged. The
fault rides on reset_tap rather than on a run of its own, because the sign-off
command takes at most twelve runs.

On the RTL, the 15 captures with the reset up to 40.53 ns before them read the
whole status, 7 of them at the second ``tck`` edge after the controller's
reset, and the 6 from 43.35 ns on read 0. All 20 split STEP writes followed
by a read read back 3, 16 of them held past the core's release, and 34 of the
40 split reads returned the value before the reset. Of the 382 split register
writes, 212 were held past the core's release after the core could have
performed them, 52 before it could, and 118 were released before it, 34 of
which read the reset value. 10 of the 12 split CHANNEL writes were held past
the release. The runs also pass in the simulator of ``make bench``, where the
same counts are 214, 49 and 119 (33 at the reset value), and 10 of 12.

The held-write checks fail on the access logic of release 1.5 (commit
6e16659's ``slp_config.sv`` in a scratch copy of ``rtl/``), where a write that
the core performed before its registers reset was reset and not performed
again. In Verilator, 13 of the 16 split STEP writes held past the release read
2, and 212 of the 382 split writes, every one held past the release after the
core could have performed it, read the value from before the write. In the
simulator of ``make bench`` the counts were 12 and 214. The first held-write
failure is the example above: BANK reads 0 after the swap, expected 1. The
CHANNEL checks pass there, as that logic did not replay channel writes either.

Each of the three sweeps was seen to fail on the RTL before release 1.5's
mend (commit e651d9f), with the bench of commit 9def17b, built from a scratch
copy of ``rtl/`` with the Verilator command of ``tb/run.sh``, and in the
simulator of ``make bench``. With the bench's print limit lifted in a scratch
copy, the failing steps in Verilator were:

==========  ============  =========================================================================
run         steps failed  first failure
==========  ============  =========================================================================
reset_cfg   16 of 48      BANK reads 1 after the swap raised at low edge 1 of a register port
                          reset over 2 edges that fell 0.25 ns after a ``cfg_clk`` edge, expected
                          0. The 16 are half of the swaps raised at the first low edge
reset_core  20 of 80      15 resets between 16.5 and 29 ns after ``cfg_req``, where ``cfg_ack``
                          rose without a request held over the last two edges, GAIN1 reads
                          returned 0, and STEP read 3 after a reset 18 ns into a STEP write of 3
                          and a write of 4. Also 5 resets from 32.5 to 40.5 ns, after
                          ``cfg_ack`` had risen, where the split write was performed again and
                          STEP read 3
reset_tap   14 of 21      MBIST_STAT 0x0000001 with the reset 3.82 ns before the capture, and at
                          every step up to 40.53 ns
==========  ============  =========================================================================

Scratch copies of the present ``slp_config.sv`` with one change each failed
reset_core in Verilator, with the sweep of commit 7766676 (87 offsets a
register, no decoy):

=============================================================  ======================================
change                                                         reset_core
=============================================================  ======================================
a held write performed twice                                   54 BANK swap steps
no replay after the reset                                      as on release 1.5's logic
BANK swaps left out of the replay                              54 steps
a channel write replayed into the active bank                  4 mismatches on the bank 0 vectors
the first channel write after a reset into bank 0              8 mismatches on both banks' vectors
the replay flag kept into later resets                         295 steps, a register off its reset
                                                               value before its write
=============================================================  ======================================

A scratch copy of ``slp_cfg_port.sv`` whose address flops load in every cycle,
survivor 108 of sign-off's draw made by hand, fails reset_core in 22 steps in
both simulators, each a decoy that reads the held write's data. In those
steps the core's last reset edge falls after the ``cfg_clk`` edge that samples
``cfg_req`` low and before the core's request falls, a window of about two clk
cycles some 42 ns after ``cfg_req``. The sweep before the decoy passed it.

Of the 42 CHANNEL writes into bank 0, 3 were acknowledged before ``rst_n``
fell and 4 requested after the top's registers reset. Of the 35 in between,
21 landed in bank 0 and 14 in bank 1, and none was split, in Verilator and in
the simulator of ``make bench``. On the access logic of release 1.6 (commit
bd02eb9's ``slp_config.sv`` in a scratch copy of ``rtl/``), where a reset
between the row and the column copy dropped the column copy and the held
write was performed again into bank 1, reset_core fails: in Verilator 5 steps,
from 8.00 to 9.00 ns, leave bank 0 matching neither element, and in the
simulator of ``make bench`` 4, among them the first step at 8.64 ns, which
Verilator passes.

Of the 34 CHANNEL writes cut by a register port reset in a core reset, 18
were in effect in bank 0 and 16 abandoned, each half with a GAIN write as the
new request and half with a CHANNEL write. In Verilator 8 writes were in
effect at the smallest margin, one clk edge between the earliest edge at
which the core could perform the write and its registers' reset, and 8 of
one edge fewer were abandoned.

Scratch copies of the present ``slp_config.sv`` with one change each failed
reset_core in both simulators:

=============================================================  ======================================
change                                                         reset_core
=============================================================  ======================================
the column copy into the shadow bank after the reset           5 split steps into bank 0
the due column copy cleared by the reset                       5 split steps, the old element in
                                                               bank 1
the held write performed again after a completed one           20 steps with the new element in bank 1
the column copy's data loaded in every cycle (survivor 101     steps cut by a register port reset, the
of the working build's draw)                                   column copy with the new request's data
the column copy's element and bank loaded in every cycle       5 split steps into bank 0
a new request performed before the due column copy             steps cut by a register port reset with
                                                               a CHANNEL write next
state COLUMN held through the reset without the request        the new request not performed (GAIN11
                                                               reads 1024, a CHANNEL element missing)
=============================================================  ======================================

With release 1.5's bench we also ran the twelve runs on scratch copies of
``rtl/`` with one change to that release's new logic each. Each change below
failed exactly one run, the sweep named:

===================================================================  ==========  ====================================
change                                                               caught by   first failure
===================================================================  ==========  ====================================
the register port takes a request while ``cfg_rst_n`` is low         reset_cfg   BANK reads 1 after the first swap,
(``take`` without ``cfg_open``)                                                  expected 0
``cfg_open`` from the synchronizer's release alone, without the      reset_cfg   the same
raw ``cfg_rst_n``
a core reset drops a raised acknowledge while the request is held    reset_core  a split GAIN1 read returns 0, reset
(``clear = rst``)                                                                25.5 ns after ``cfg_req``
the read data cleared by every core reset                            reset_core  a split GAIN1 read returns 0, reset
                                                                                 9 ns after ``cfg_req``
the fail bits cleared by a core reset                                reset_tap   MBIST_STAT 0x0000001, reset 3.82 ns
                                                                                 before the capture
fail bits not masked by the TAP's synchronized done                  reset_tap   MBIST_STAT 0x0000004 after the reset
any-fail bit not masked by the TAP's synchronized done               reset_tap   MBIST_STAT 0x0000002 after the reset
the fail bits taken in every cycle, the take's condition stuck at 1  reset_tap   MBIST_STAT 0x0000001, reset 6.65 ns
                                                                                 before the capture
the fail bits taken in every cycle outside the core reset            reset_tap   the same
===================================================================  ==========  ====================================

The last change is the one of survivor 109 of top_signoff_7, made by hand in
the mended RTL. The partitions clear their sticky fail bits at the core reset,
and the TAP still reads done for two ``tck`` edges, so a capture in that window
shows done without the fail bits. We did not run the sign-off command's mutant
check.

Four changes survived every run. By our reading of the RTL none of them
changes what the ports show, for these reasons:

- ``cfg_ack`` following ``request && ack_sync`` again, without holding itself
  high. A core reset no longer lowers the core's acknowledge while the request
  is held, so ``ack_sync`` stays high until the request falls.
- the acknowledge synchronizer reset by the register port reset. The request
  is cleared at the third edge of that reset, and the core's acknowledge falls
  a few clk cycles later, before the synchronizer leaves its reset. This rests
  on clk being 8.5 times as fast as ``cfg_clk``.
- the core's access state machine left running during the core reset. The
  only state that the reset does not clear is an acknowledge held for a raised
  request, in which the state machine does nothing.
- the acknowledge held through a core reset even after the request fell. The
  register port takes no new request until the acknowledge falls, which it
  does in the first cycle after the reset, so only the wait grows.

Sign-off's own mutant draw left one survivor in this logic in release 1.5's
run top_signoff_15 and again, as survivor 108, in top_signoff_17, before the
decoy was added. It is caught in top_signoff_18 (the survivors listed below).

Figures of the top bench
~~~~~~~~~~~~~~~~~~~~~~~~

All twelve runs pass on the RTL, built and run by ``tb/run.sh`` with seed 1.
The sign-off command's bench check on the same bench gave the same three
figures in top_signoff_18.

===================  =========  ===================================================
figure               value      meaning
===================  =========  ===================================================
interval_cycles      128.00     mean spacing of output vectors under load (workload)
latency_cycles       300        longest last input beat to last output beat, of 320,
                                one more than before the output scaler's new stage
mbist_cycles         3355       first capture of done after Update-DR, polled about
                                every 127 cycles; the poll before it, at 3227, had
                                no done
run time, 12 runs    16.5 s     wall time of ``tb/run.sh``'s runs, of the 40 s
                                allowed, for about 789 us of simulated time, with
                                an 8-thread layout run on the same machine
===================  =========  ===================================================

The reset sweeps take most of the simulated time. The three of the section
above added 157 us to the 446 us of the bench before them, 112 us of it in
reset_tap. The held-write and CHANNEL sweeps of reset_core add 121 us more,
and the two sweeps of CHANNEL writes into bank 0 65 us, so that reset_core
alone simulates about 265 us of its 320 us limit. The times are Verilator's
rounded end times of each run.

Partition bench
---------------

The partition is hardened and handed over on its own, and the top's ports
hide most of what it does, so it is signed off with a bench of its own. The
bench plays the top at the partition's ports, as the top's RTL drives them:

- the sequencer, with a ``seq_start`` every eight cycles, the two contexts in
  alternate slots, the sixteen phases of a vector in every other slot, a new
  vector in the slot after U7, and no running context in the first slot after
  a core reset, where the top's queues are empty
- the mapper, with the two queue writes of a vector in cycles that no read
  takes, and the two reads in cycles -1 and 0 of the vector's F0 slot
- the register port, with the row and column writes of each CHANNEL write
  into the shadow bank, held back while a running vector uses that bank, bank
  swaps, STEP and RADIUS copied at a vector start, and the reset values after a
  core reset
- the BIST controller, with a clear, March C- on the queue and then on both
  channel stores at one operation a cycle, and 16 drain cycles
- the other seven partitions and the spine. Every partition's output
  registers are loaded with values from the reference iteration at the
  cycles of the Pipeline section of the specification, and the spine register
  takes them one cycle later.

The DUT stands for partition k, a choice of each run, so its channel stores
hold rows and columns 2k and 2k+1. ``tb/slp_part_pkg.sv`` holds the reference
iteration for all beams and feeds, with e and x of every iteration.
``make bench-part`` runs the bench in the simulator, one log a run in
``build/con/bench_part``, and the sign-off command runs it in Verilator.

How the partition bench checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every output is compared in every cycle from the first cycle in which its
value is defined:

- ``spine_e_out`` and ``spine_x_out`` load at the end of cycles 14 and 18 (e)
  and 14 and 16 (x) of each running slot, counted from cycle 0 after
  ``seq_start``, and hold their values between loads. A core reset cancels
  every load after the edge that samples it. Each half is compared from its
  first load on.
- ``bist_fail`` follows a model of the input registers, the macros and the
  collar's compare. The specification does not give its latency, and the bench
  takes the one of a registered input, a macro read and a registered fail bit:
  a read at the ports in cycle n is compared and shown in cycle n + 3,
  ``bist_clr`` clears the bits in n + 2, and a core reset clears them.
- ``scan_out`` is 0 in every cycle of the function, with ``scan_en`` and
  ``test_mode`` low, in each bit that is tied low. Before its first reset each
  run shifts 320 zeros and then 320 ones through ``scan_in`` with ``scan_en``
  and ``test_mode`` high, and a bit that then passes the change on is the end
  of a stitched chain. The RTL and the synthesized netlist tie all sixteen bits
  low, and a tied bit that is not 0 after the zeros fails. In the final netlist
  every bit is a chain's end, which carries a functional flop with ``scan_en``
  low, and the bench prints the chains' lengths instead.

The channel elements of the DUT's own rows and columns, and the queue words
of its own beams, are taken from a model of the three macros when a vector
starts. The model follows every port write, every March write and the injected
fault, so vectors after a BIST run are checked against what the run left.

In every run but workload, the inputs that the partition must not look at
carry random values: a spine element outside the cycle in which the
specification loads it into a context register (even elements in cycle 0 of
the consuming slot, odd ones in cycle 4 for e and 2 for x), the queue, channel
and BIST addresses and data while their enables are low, and the scan inputs.
The workload run drives them as the top does, because its activity gives the
partition's power. Its power counts from the end of the scan shift, which the
run prints as ``FIGURE function_ns``.

The macro models take a fault from plusargs and are unchanged without them:

=======================  ==========================================================
plusarg                  meaning
=======================  ==========================================================
``+fault_macro=NAME``    the instance whose path holds NAME (u_queue, u_chan0, u_chan1)
``+fault_kind=KIND``     stuck, or coupling
``+fault_addr``,         the victim cell, word and bit
``+fault_bit``
``+fault_value``         the value the cell is stuck at, or is forced to
``+aggressor_addr``,     for a coupling pair, the cell whose write from 0 to 1
``+aggressor_bit``       forces the victim
=======================  ==========================================================

The bench reads the same plusargs and puts the same fault into its own model.
An aggressor cell must lie where the function never writes (the unused upper
half of a bank, or queue words beyond the run's vectors). Otherwise its value
before the first write is that of the random start of a gate-level run, and
the bench cannot tell whether that write raises it.

Runs of the partition bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========  ====================================================================
run         what it checks
==========  ====================================================================
workload    partition 2, 48 vectors queued at once on a full channel, so that
            both contexts use every slot, with the inputs as the top drives them
traffic     partition 5, six rounds of back-to-back and spaced vectors with
            random step and radii, each with a channel written into the shadow
            bank under traffic and swapped in, and outer-ring vectors
settings    partition 7, steps 0 to 7 with random radii, radii of 0, 1, 2048
            and 4095, a strong channel at steps 0 and 1 whose iteration
            diverges, so that r, x and the outer rings' corrections saturate,
            and vectors on one context alone
resets      partition 0, 32 core resets of two and three edges with both
            contexts busy, starting in every cycle of the slot pair, each
            followed at once by vectors, some with new settings or a new channel
mbist       partition 3, two complete runs that must flag nothing, then vectors
            on both banks without CHANNEL writes and vectors on queue words not
            written since the run, which must see zeros, then new channels
abort       partition 6, a run aborted in the queues' part, one in the channel
            stores' part and one ended by a core reset, each followed by vectors
            on both banks without CHANNEL writes and vectors on unwritten queue
            words, which must see what the TAP section of the interface
            specification says that an aborted run leaves
fault       partition 1, four runs: a queue cell stuck at 1 (word 156, bit 17),
            a queue coupling pair (word 33 bit 5 forces word 90 bit 9 to 0), a
            ``u_chan0`` cell stuck at 0 (word 11, bit 30) and a ``u_chan1``
            coupling pair (word 21 bit 3 forces word 44 bit 40 to 0); two complete
            runs must each set exactly that macro's fail bit, and a core reset
            must clear it
==========  ====================================================================

Every run has a watchdog of 200,000 cycles. The output gains are applied in
the top's scaler and never reach a partition, so the partition's runs vary the
channel's size in their place.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each new check was run once on a bad input, built with Verilator as the
sign-off command builds the bench. The mutant check adds those of the
Mutants section.

==============================  ==============================================  =================================
check                           bad input                                       result
==============================  ==============================================  =================================
spine outputs                   outputs compared with the neighbouring          workload fails at cycle 1339
                                partition's values
tied ``scan_out``               RTL copy with ``scan_out`` tied to 16'h0001     workload fails in the scan probe
                                                                                and in cycle 1
scan probe                      RTL copy with ``scan_out`` driven by            workload fails in the scan probe
                                ``scan_in``
fail bits of the fault runs     macro models of commit b1df9b1, without the     queue stuck cell: ``bist_fail``
                                fault hook                                      000 for 001 at cycle 2440;
                                                                                ``u_chan1`` pair: 000 for 100 at
                                                                                cycle 4918
contents after an aborted run   RTL copy with ``bist_we_q`` inverted            abort fails at cycle 4007, after
                                (partition mutant 91)                           the first abort; mbist passes
e at its positive limit         RTL copy without the upper clamp of             settings fails at cycle 5379
                                ``e_out`` (partition mutant 3)
==============================  ==============================================  =================================

Cycles count from the first cycle after the scan probe.

Figures of the partition bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``signoff run signoff/slp_part.toml --only bench,coverage,mutants -j 3``
and ``--only design,gatesim`` at commit 381b48f, and from ``--only power`` and
``--only ir`` at commit 025b753, whose workload run is the same, on the routed
partition of the gate-level runs:

===================  ==========  ==================================================
figure               value       meaning
===================  ==========  ==================================================
run time, 10 runs    0.32 s      simulation time of all runs, of the 40 s allowed
line coverage        96.7%       of the partition's RTL, bar 90%
branch coverage      95.7%       bar 90%; all that is left is the spine hop check,
                                 which needs an instance name ``u_part0`` to
                                 ``u_part7`` and is off in a stand-alone run
power                29.62 mW    from the workload run, 602.88 to 7,666.94 ns,
                                 against 25.385 mW from the top's workload in
                                 part_signoff_5, because every slot now runs
static drop          0.580%      ``--only ir`` on the same layout, against 0.6%
                                 (0.49% in part_signoff_5)
===================  ==========  ==================================================

Gate-level runs of the partition bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's gate-level check ran the ten runs on the synthesized
netlist and on the final netlist of the routed partition in the build folder
at commit b1df9b1, from three random starts and from all ones, and all 20
items pass (commit 381b48f). The scan probe found the final netlist's sixteen
chains, fourteen of 244 flops and two of 243 that invert, and tied outputs in
the synthesized netlist.

Two earlier versions of the bench failed there, and were changed:

- With ``scan_out`` held to 0 in every bit, every run on the final netlist
  failed in its first cycle, because the chains end on functional flops.
- With the ``u_chan1`` coupling pair's aggressor at word 5, which CHANNEL
  writes reach, that run failed from two of the random starts. Whether the
  first write raised the aggressor depended on the random contents of the
  macro.

Mutants
-------

The sign-off command's mutant check draws 30 mutants over all modules and 20
in control logic, and needs 26 and 14 of them caught. The draw follows the
RTL's text alone, so a level keeps its draw when its bench changes.

For the top we ran it with the default draw before the top bench's last
changes (bench of commit 9258723), after them (commit 1a8a474), and on the
current bench with the two-edge resets in the whole run top_signoff_7. For the
partition, the top's bench first stood in with the mutant inside ``u_part0``
(commit 1a8a474), and the partition's own bench replaced it (commits 57a9ed1,
025b753 and 381b48f, with the same result, and part_signoff_6).

=====================  ================  ================  ================  ================  ===========
level, draw            top bench before  top bench after   top_signoff_7     partition bench   bar
=====================  ================  ================  ================  ================  ===========
top, all               28 of 30          29 of 30          29 of 30                            26
top, control           17 of 20          18 of 20          17 of 20                            14
partition, all         29 of 30          29 of 30                            30 of 30          26
partition, control     10 of 20          11 of 20                            17 of 20          14
=====================  ================  ================  ================  ================  ===========

The top bench's last changes caught three survivors:

- top 19, the test-mode bypass of the register port's reset stuck in reset,
  by the register accesses in test mode (registers)
- top 95, a March whose descending elements end after one address, whose
  done was captured 2,081 cycles after Update-DR, by the lower bound on the
  run's length (mbist)
- partition 100, a collar that never takes the macros, by the samples after
  BIST on the banks written before it (mbist)

We then added the short resets to reset_core and the run that a core reset
starts to mbist, and ran the partition's check again, still on the top's
bench. The draw and the figures stayed the same, 29 of 30 over all modules and
11 of 20 in control logic.

The partition bench caught seven of the ten survivors that the top bench left
in the partition, and one mutant that the top bench had caught and the first
version of the partition bench had not. The sign-off command's mutants.csv
names the run that failed:

- 29, the channel compare flag set by a core reset, by ``bist_fail`` checked in
  every cycle after a reset (workload)
- 91, the BIST write enable inverted, by the fault runs, where no compare
  is made, and by the contents after an aborted run (fault)
- 95, the even e registers loaded in every cycle of the U slot, by random
  spine values outside the load cycle (fault, where the spine is random too)
- 97 and 99, the lost resets of the update's and the lanes' valid pipelines,
  by extra loads of the output registers after a core reset (resets)
- 102, one bit of e written in every cycle, by ``spine_e_out`` checked in every
  cycle (workload)
- 105, the queue's BIST select held at 0, by the queue fault runs (fault)
- 3, the upper clamp of e lost, by the diverging iteration that the settings
  run gained for it (settings); the top bench had caught it in bank_swap

Three control mutants survive in the partition, within the bar:

- 96, the e load enable stuck at 1. It adds e loads in cycles 0 and 4 of the
  context's F slots and idle slots, and the random spine values put wrong
  elements into the e registers there. The e registers of a context are read
  only in its U slots, and each U slot reloads both groups in cycles 0 and 4,
  before the first product that reads them, so no schedule of the
  specification gives a different output.
- 103, the accumulators written in every cycle. The idle slots and the resets
  in every cycle of the slot pair reach the extra writes. A sum starts from
  zero at its first product, its products fall in consecutive valid cycles,
  and its result is read in the cycle after its last product, in which the
  write goes to the other accumulator.
- 109, the slot counter's active flag set from the first cycle after a reset
  rather than from the first ``seq_start``. It would show only in a first slot
  after a core reset that carries a running context, and the top's sequencer
  never issues one, because its queues are empty after the reset. The bench
  keeps to that.

Survivors of the top bench in the top's own draw (top_signoff_18: 15 over all
modules, and 91 and 93 in control logic, 29 of 30 and 18 of 20 caught). The
draw follows the RTL's text, so it changed with each mend of the register port:

- 15, the read enable of ``u_part0``'s channel macros stuck at 1. The macros
  then read in every cycle, but the lanes accumulate and the collar compares
  read data only in the cycle after a read that the schedule or the March
  makes, and those reads are the same in both designs. A read does not change
  the contents.
- 91, bit 3 of the BIST drain counter stuck at 1. The drain lasts 8 cycles
  instead of 16, so a run takes about 3,209 cycles from the crossing instead
  of 3,217, and both lie inside the 3,200 to 3,300 that the interface allows.
  The last compare reaches the sticky fail bits 4 cycles after the last
  operation, so the fail bits are taken complete in both.
- 93, the load of context 0's odd x register in ``u_part1`` stuck at 1. The
  register then follows the spine in every cycle. The spine slice of an odd
  feed takes the context's own U result at the end of cycle 1 of its F slot,
  and changes next at the end of cycle 9 with the other context's U result.
  The last product that reads an odd feed loads its operand at the end of
  cycle 8, so the register holds the right value through every use.
The enable of the register port's address registers stuck at 1 (``idle_req``,
survivor 109 of top_signoff_15 and 108 of top_signoff_17) is caught in
top_signoff_18 by the decoy address of reset_core's held-write sweep.

Open points
-----------

- The busier workload raises the partition's power from 25.385 to 29.83 mW
  and its static drop to 0.596% (part_signoff_6), just under its share of
  0.6%. The top's levels check takes each copy's power from this run.
