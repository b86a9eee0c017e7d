Uvularia-SLP interface
======================

This note gives what is seen at the ports and registers of ``slp_top``, fully
enough to verify the block from, and the ports of the partition ``slp_part``.
The arithmetic and the schedule are in the specification.

Top ports
---------

=====================  ===  ========  ===========================================
port                   dir  clock     function
=====================  ===  ========  ===========================================
clk                    in             core clock, 1.0625 GHz
rst_n                  in   async     core reset, active low
s_axis_tdata[31:0]     in   clk       symbol indices, three beats a vector
s_axis_tvalid          in   clk
s_axis_tlast           in   clk       marks the third beat
s_axis_tready          out  clk
m_axis_tdata[63:0]     out  clk       precoded samples, eight beats a vector
m_axis_tvalid          out  clk
m_axis_tlast           out  clk       marks the eighth beat
m_axis_tready          in   clk
cfg_clk                in             register port clock, 125 MHz
cfg_rst_n              in   async     register port reset, active low
cfg_req                in   cfg_clk   request, held until acknowledged
cfg_we                 in   cfg_clk   1 for a write
cfg_addr[11:0]         in   cfg_clk   word address
cfg_wdata[31:0]        in   cfg_clk
cfg_ack                out  cfg_clk   acknowledge
cfg_rdata[31:0]        out  cfg_clk   read data, valid while cfg_ack is high
tck                    in             TAP clock, 50 MHz
trst_n                 in   async     TAP reset, active low
tms                    in   tck
tdi                    in   tck
tdo                    out  tck       launched on the rising edge of tck
scan_en                in   static    1 in scan shift
test_mode              in   static    1 in scan shift and capture
scan_in[127:0]         in   scan      chain inputs
scan_out[127:0]        out  scan      chain outputs
=====================  ===  ========  ===========================================

Symbol stream
-------------

A vector is three beats. Index b (0 to 15) of the vector is in bits 6b+5:6b of
the 96 bits that the beats form, beat 0 holding bits 31:0. A beat is taken in a
cycle in which ``s_axis_tvalid`` and ``s_axis_tready`` are both high.

Framing follows ``s_axis_tlast``. The beat after a beat with tlast high always
starts a vector, and so does the first beat after the core reset ends.

- A vector whose third beat has tlast high is accepted.
- A vector with tlast high on its first or second beat is dropped up to and
  including that beat.
- A vector whose third beat has tlast low is dropped, and further beats are
  discarded up to and including the next beat with tlast high.

Each dropped vector adds one to the DROPS register. A source that is cut by a
core reset in mid-vector is therefore realigned at its next tlast.

``s_axis_tready`` is high while the queues have room for another vector (128
vectors), and low during a core reset. It can also fall for a cycle while a
vector start's queue reads hold off the mapper, without lowering the rate. The
block takes one vector every 128 cycles on average when the sink is ready;
faster sources fill the queues, after which tready throttles them.

Output stream
-------------

Output vectors leave in the order in which their last input beats were
accepted. Beat j (0 to 7) carries feed 2j in bits 31:0 and feed 2j+1 in bits
63:32, each as Q in the upper 16 bits and I in the lower 16. ``m_axis_tlast`` is
high on beat 7. A vector is offered only once all its beats are in the output
FIFO, and its beats follow one another while the sink is ready. Because the two
contexts run half a slot apart, vectors can leave in pairs a few slots apart;
the mean spacing under sustained load is 128 cycles. With the sink held not
ready, the FIFO holds three vectors, after which no vector starts and the queues
fill. Data and tvalid stay stable while tvalid is high and tready low.

Register port
-------------

The port is a four-phase request/acknowledge handshake on ``cfg_clk``. The
requester raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``
stable, waits for ``cfg_ack`` to rise, takes ``cfg_rdata`` on a read, lowers
``cfg_req``, and waits for ``cfg_ack`` to fall before the next request. The
access itself happens in the core clock domain. A request crosses to the core
and the acknowledge crosses back, each through a two-flop synchronizer. Each
request gets exactly one ``cfg_ack``, through a reset of either side at any
moment. Addresses are word addresses.

=============  =========  ======  ==========  ==========================================
address        name       access  reset       fields
=============  =========  ======  ==========  ==========================================
0x000          ID         R       0x534C5001  design identifier
0x001          STATUS     R       0           [0] active bank, [1] context 0 busy,
                                              [2] context 1 busy, [15:8] vectors queued.
                                              A context is busy from the start
                                              decision of its vector until its
                                              decision 256 cycles later, after the
                                              output scaler has taken the vector
0x002          BANK       R/W     0           write [0] = 1 swaps the banks;
                                              read [0] is the active bank
0x003          STEP       R/W     2           [2:0] step size s
0x004 - 0x007  RADIUS0-3  R/W     219, 526,   [11:0] ring radius, unsigned, 2^-11
                                  943, 1536
0x008          DROPS      R       0           [15:0] dropped input vectors, saturating
0x010 - 0x01F  GAIN0-15   R/W     1024        [11:0] feed gain, unsigned, 2^-10
0x100 - 0x1FF  CHANNEL    W       (memory)    H[b,f] at 0x100 + 16b + f:
                                              [11:0] I, [23:12] Q, into the shadow bank
=============  =========  ======  ==========  ==========================================

Reads of CHANNEL and of unmapped addresses return 0, and writes to read-only or
unmapped addresses are acknowledged and have no effect. Unused bits read 0.

Requests that meet on one resource:

- A CHANNEL write waits, with ``cfg_ack`` low, while any running vector uses the
  shadow bank (up to 256 cycles after a swap). It then writes, and acknowledges.
- A BANK swap takes effect for the next vector started. Vectors started before
  it finish on their bank.
- STEP and RADIUS writes take effect at the next vector start, and GAIN writes
  at the next vector that the output scaler takes. Every output vector uses
  either all the old or all the new settings, never older settings than the
  vector before it, and every vector whose last input beat is accepted after
  the write's acknowledge uses the new ones. Whether a vector accepted before
  the acknowledge sees the new settings is free.
- Two start settings (STEP, RADIUS, BANK), or two gains, written in a row are
  seen in the order written. A gain written after a start setting can reach a
  vector that started before that setting.

Resets
------

Each reset acts on its own domain alone.

============  ===================================================================
reset         effect
============  ===================================================================
rst_n         Core state to reset values: sequencer, contexts, queue occupancy
              (queued vectors are lost), output FIFO (its vectors are lost),
              configuration registers, active bank 0, DROPS, BIST controller
              (its fail bits are kept). Channel memory contents are kept. rst_n
              must stay low over at least two rising edges of clk. The top's
              registers reset at the third rising edge from the first that
              samples it low, and the partitions' at the fourth. From its
              assertion, and until the second rising edge of clk at which it is
              sampled high, s_axis_tready and m_axis_tvalid are low.
              s_axis_tready rises at the third rising edge of clk that samples
              rst_n high, if the queues have room. A register request gets
              exactly one cfg_ack through the reset. A register write whose
              cfg_req is still high at that third edge, where the core leaves
              its reset, is performed once after the reset and is in effect
              when its handshake ends (a BANK swap leaves bank 1). One whose
              cfg_req fell before that edge may have been reset with the
              registers. A CHANNEL write is in effect in both its copies in
              the bank that was the shadow bank when the core performed it,
              and the other bank keeps its element, as the channel memory is
              kept: where the core performed it before the top's registers
              reset, the shadow bank before the reset, else bank 1. So it is
              in the shadow bank before the reset if its cfg_ack rose before
              rst_n fell, in bank 1 if its cfg_req rose after the top's
              registers reset, and in either one otherwise. A read held
              across the reset returns its register's value from before the
              reset or from after it.
cfg_rst_n     Register port's cfg_clk half: cfg_ack and cfg_rdata are low from
              its assertion, and requests are ignored from its assertion until
              the second rising edge of cfg_clk at which it is sampled high. It
              must stay low over at least two rising edges of cfg_clk, and the
              half's registers reset at the third from the first that samples
              it low. A request cut by it is abandoned. If the core had already
              performed it, its effect stands. No configuration register
              changes.
trst_n        TAP controller to Test-Logic-Reset, instruction register to
              IDCODE, BIST control register to 0, which aborts a BIST run. The
              TAP answers the first tck edge after release.
============  ===================================================================

TAP
---

The TAP controller follows the IEEE 1149.1 state machine with a 4-bit
instruction register, which captures 0b0101. There is no boundary-scan register.
Data registers shift least significant bit first.

===========  ======  ====  ==========================================================
instruction  code    bits  data register
===========  ======  ====  ==========================================================
IDCODE       0b0001  32    0x15350001 (version 1, part 0x5350, manufacturer field 0,
                           to be set at chip integration)
MBIST_CTRL   0b1000  1     [0] run: 0 to 1 starts a run, 0 aborts it. It captures
                           the run bit.
MBIST_STAT   0b1001  26    [0] done, [1] any fail, [25:2] fail bit 3k + m of
                           partition k, macro m (0 queue, 1 u_chan0, 2 u_chan1)
BYPASS       0b1111  1     bypass; every other code selects it too
===========  ======  ====  ==========================================================

MBIST_CTRL updates on Update-DR. MBIST_STAT captures in Capture-DR. Its fail
bits read 0 while done is 0 and are valid once done is 1, and done clears when a
run starts. The fail bits change only when done rises at the end of a run, and
neither a run's start nor a core reset clears them. The TAP reads them under its
synchronized done. After a core reset, MBIST_STAT therefore reads the completed
run's status until two rising edges of tck after the BIST controller resets with
the top's registers, and then 0 until a run completes. It never reads done
without that run's fail bits.

A complete run performs all 3,200 March C- operations, so it takes at least
3,200 and under 3,300 clk cycles from the run bit's crossing. Its last element
reads zeros, so it leaves every word of every macro at zero: after a run and a
core reset, vectors computed without new CHANNEL writes see H = 0 and give
output samples of 0.

The run bit is reset only by the TAP's reset. The core side starts a run when
it sees the bit at 1 after seeing it at 0, and a core reset makes it see 0: a
core reset that ends with the bit still at 1 starts a new run, and the function
is lost until that run completes. The procedure is therefore: write 1 to start,
poll MBIST_STAT until done, read the fail bits, write 0, then reset the core
before functional use.

A run that MBIST_CTRL or the TAP's reset aborts stops after the operation in
progress, and the macros return to the function. The run tests all eight
queues first (2,560 operations) and then the sixteen channel stores, so what
it leaves depends on the part in which it stopped.

=========================  ======================================  ======================================
run stopped in             queue words                             channel words, both banks
=========================  ======================================  ======================================
the queues' part           reached words: all zeros or all ones    as before the run
the channel stores' part   all zero                                reached words: all zeros or all ones
=========================  ======================================  ======================================

Every March write covers a whole word, so a word that the run reached holds
the background of the last write to it on all its bits, and a word that it
did not reach keeps its contents. After an aborted run the core must be reset
and every element of both banks written again through CHANNEL before
functional use. The queues need no writes, because the mapper writes every
queue word before the sequencer reads it.

``tdo`` is driven from a register on the rising edge of ``tck``. In Shift-IR and
Shift-DR it shows, from the rising edge that enters or stays in the shift state,
the bit that the standard shows from the following falling edge; it is 0 in
other states. The chip top retimes it on the falling edge and adds the output
enable.

Partition ports
---------------

All partition inputs are registered at the partition's edge (the context
registers being the spine's), and all outputs come from registers.

=====================  ===  ================================================
port                   dir  function
=====================  ===  ================================================
clk                    in   core clock
rst_sync               in   synchronous reset, registered in the top
test_mode, scan_en     in   test controls
scan_in[15:0]          in   chain inputs
scan_out[15:0]         out  chain outputs
spine_x_in[447:0]      in   x of feed f in bits 28f+27:28f, Q above I
spine_e_in[447:0]      in   e of beam b in bits 28b+27:28b
spine_x_out[55:0]      out  x of feeds 2k (27:0) and 2k+1 (55:28)
spine_e_out[55:0]      out  e of beams 2k (27:0) and 2k+1 (55:28)
seq_start              in   high in the cycle before cycle 0 of a slot
seq_ctx                in   the slot's context
seq_run                in   the context has a vector in this slot
seq_phase              in   0 for F, 1 for U
seq_iter[2:0]          in   iteration 0 to 7
seq_bank               in   channel bank of the context's vector
seq_step[2:0]          in   step size of the context's vector
seq_radius[47:0]       in   radius q in bits 12q+11:12q, for the queue reads
sym_en                 in   queue access
sym_we                 in   1 for a mapper write, 0 for a sequencer read
sym_addr[7:0]          in   {vector slot, beam}
sym_wdata[31:0]        in   mapped symbol word
sym_ctx                in   context of a read
chan_we[1:0]           in   write into u_chan0 or u_chan1
chan_addr[5:0]         in   word address
chan_half              in   0 for bits 23:0, 1 for bits 47:24
chan_data[23:0]        in   element, Q above I
bist_mode              in   the collar takes the macros
bist_q, bist_c         in   the operation is on the queue or the channel macros
bist_we                in   1 for a write
bist_addr[7:0]         in   word address
bist_wbit              in   data background, replicated over the word
bist_rcmp              in   compare this read with bist_wbit
bist_clr               in   clear the fail bits
bist_fail[2:0]         out  sticky fail bits: queue, u_chan0, u_chan1
=====================  ===  ================================================
