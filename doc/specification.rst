Uvularia-SLP specification
==========================

Uvularia-SLP is the symbol-level precoder of one 16-beam co-channel cluster of a
multibeam satellite gateway modulator. For every vector of 16 symbol indices it
runs eight iterations of projected gradient and sends out 16 precoded feed
samples, which move each beam's received signal toward the
constructive-interference region of its symbol. The iterations reach the regions
only on a well-conditioned channel with a step size set for it (Algorithm). The
block is built in ASAP7 at 1.0625 GHz as one top, ``slp_top``, and eight copies
of one hardened partition, ``slp_part`` (``u_part0`` to ``u_part7``). Partition
k owns beams 2k and 2k+1 and feeds 2k and 2k+1.

This document fixes the arithmetic bit for bit, the schedule cycle by cycle, the
memories, clocks, resets, test and floorplan. The ports and registers are in the
interface specification, and the reference model in ``model/`` implements the
arithmetic below exactly.

Algorithm
---------

The channel matrix H has 16 rows (beams b) and 16 columns (feeds f). For each
symbol vector we start from x = 0 and run eight iterations::

    for i in 0 .. 7:
        r[b] = sat14(rnd(sum over f of H[b,f] * op(x[f]), 9))          forward (F)
        e[b] = proj(r[b], symbol[b])
        g[f] = sum over b of conj(H[b,f]) * op(e[b])                     update (U)
        x[f] = sat14(x[f] + rnd(g[f], 9 + s))
    y[f] = sat16(rnd(x[f] * gain[f], 8))

Every complex quantity is a pair of two's-complement integers (I, Q), and every
operation below acts on I and Q alike unless it says otherwise.

- ``rnd(v, n)`` is ``(v + 2^(n-1)) >>> n``, an arithmetic shift, so ties round
  toward plus infinity.
- ``satN(v)`` clamps v to the N-bit two's-complement range.
- ``op(v)`` is the 12-bit multiplier operand taken from a 14-bit value:
  ``sat12((v + 2) >>> 2)``.
- A complex product of the channel element (hr, hi) and an operand (or, oi) is
  ``(hr*or - hi*oi, hr*oi + hi*or)`` in F, and with the conjugate element
  ``(hr*or + hi*oi, hr*oi - hi*or)`` in U.
- Sums are exact. Each of r and g sums 16 products in a 29-bit accumulator,
  which cannot overflow.
- s is the step size register (0 to 7). In iteration 0, x is 0, so r is 0.

Eight iterations reach the regions only on a well-conditioned channel with a
step that suits it. While the beams are held to their nominal points (every
inner-ring beam, and an outer-ring beam behind its point), their residual
shrinks in each iteration by the factor ``|1 - 2^-s·λ|`` along each eigenvector
of H·H^H, whose eigenvalues λ are those of H^H·H, and that factor must be small
for every λ. At the reset step (2) even an identity channel, H = (2047/2048)·I,
ends each beam 10% of its ring radius short, which is (3/4)^8. STEP is to be
set for the channel.

Number formats
~~~~~~~~~~~~~~

======================  =====  ============  ==================================
quantity                bits   scale         range of the value
======================  =====  ============  ==================================
H[b,f]                  12     2^-11         [-1, 1)
x, e, r, t              14     2^-11         [-4, 4)
operand op(x), op(e)    12     2^-9          [-4, 4)
accumulator             29     2^-20
phasor u                12     2^-11         unit magnitude
ring radius R           12     2^-11         [0, 2), unsigned
gain                    12     2^-10         [0, 4), unsigned
output sample y         16     2^-13         [-4, 4)
======================  =====  ============  ==================================

Constellation
~~~~~~~~~~~~~

The constellation is 64APSK with rings of 4, 12, 20 and 28 points. Symbol index
n selects ring q and point k as follows.

=========  ======  ========  =========
index n    ring q  points N  point k
=========  ======  ========  =========
0 to 3     0       4         n
4 to 15    1       12        n - 4
16 to 35   2       20        n - 16
36 to 63   3       28        n - 36
=========  ======  ========  =========

Point k of a ring of N points lies at angle θ = (2k + 1)·π/N, and its phasor is
``u = (round(2048·cos θ), round(2048·sin θ))``, rounded to the nearest integer.
Every point is half a step off the axes, so the largest component (2035) fits in
12 bits. The target point of a beam is ``t = rnd(R[q] * u, 11)`` on I and Q,
from the ring radius register R[q] that the vector's context copied at its start.
The reset values of the radii follow the ratios 1 : 2.4 : 4.3 : 7.0 with the
outer ring at 0.75 (219, 526, 943 and 1536).

Projection
~~~~~~~~~~

Inner rings (q = 0, 1, 2) are held to the nominal point. Outer-ring points may
move outward inside a cone whose apex is the nominal point, whose axis is u, and
whose half-width is 7/64 of the distance along the axis. tan(π/28) is 0.1127, so
the cone stays inside the point's angular sector of ±π/28. The projection works
on the residual e = p - r directly::

    d = r - t                                     15 bits, exact
    if q < 3:  e = sat14(-d)
    else:
        a = rnd(d.I*u.I + d.Q*u.Q, 11)            along the axis, 16 bits
        b = rnd(d.Q*u.I - d.I*u.Q, 11)            across the axis, 16 bits
        if a < 0:  e = sat14(-d)
        else:
            lim = (a >>> 3) - (a >>> 6)
            w = lim - b      if b > lim
                -lim - b     if b < -lim
                0            otherwise
            e = (sat14(rnd(-w*u.Q, 11)), sat14(rnd(w*u.I, 11)))

A received point beyond the nominal one and inside the cone gives e = 0. Behind
the nominal point the whole difference is corrected. Outside the cone only the
part across the axis is corrected, which is the clamp of the across-axis
coordinate to the cone's width, turned back by u. This is not the Euclidean
projection onto the cone, but it maps every point into the region and leaves the
region's points alone, which is what the gradient step needs.

Output
~~~~~~

Feed f's sample is ``y[f] = sat16(rnd(x[f] * gain[f], 8))``, with the gain that
the output scaler copied when it took the vector. A vector leaves as eight 64-bit
beats. Beat j carries feed 2j in bits 31:0 and feed 2j+1 in bits 63:32, each as
Q in the upper 16 bits and I in the lower 16.

Schedule
--------

Each partition has four complex multiply-accumulate lanes (``MAC_COUNT`` = 4).
Each iteration is two phases of 32 complex products in a partition, or 8 cycles
on four lanes. Time is cut into 8-cycle slots. Context 0 owns the even slots and
context 1 the odd ones. A context runs the 16 phases of its vector (F0, U0, F1,
... U7) in 16 consecutive slots of its own, that is, in every other slot, so a
vector's phases span 248 cycles, a context takes a new vector every 256 cycles,
and the two contexts together take one every 128.

Cycle numbers in this section count from cycle 0 of the slot in which the phase
runs, inside the partition. Numbers beyond 7 lie in the following slots.

Product order
~~~~~~~~~~~~~

In cycle c (0 to 7) of a phase, lane l (0 to 3) forms one product, and the
products are ordered so that results are needed in the order in which they
finish.

=====  ===========================================  ==========================================
phase  output element                               input element of lane l
=====  ===========================================  ==========================================
F      beam b = 2k + (c >> 2)                       feed f = 2·(4·(c & 1) + l) + ((c >> 1) & 1)
U      feed f = 2k + ((c >> 1) & 1)                 beam b = 2·(4·(c & 1) + l) + (c >> 2)
=====  ===========================================  ==========================================

In F, cycles 0 and 1 take beam 2k with the even feeds, 2 and 3 with the odd
feeds, and 4 to 7 do the same for beam 2k+1. In U, cycles 0 and 1 take feed 2k
with the even beams, 2 and 3 feed 2k+1 with the even beams, 4 and 5 feed 2k with
the odd beams, and 6 and 7 feed 2k+1 with the odd beams.

Pipeline
~~~~~~~~

For the product whose channel read is in cycle c:

=============  ==============================================================
cycle          step
=============  ==============================================================
c              channel read address at both macros
c + 1          read data into the lane's channel register; operand register
               loaded from the context register (0 in F0)
c + 2, c + 3   complex multiply, two stages
c + 4          four-lane sum and accumulate
=============  ==============================================================

F results are complete at the end of cycle 7 (beam 2k) and 11 (beam 2k+1), and
U results at the end of cycle 9 (feed 2k) and 11 (feed 2k+1). The sender's
output register, the spine register in the top and the receiver's context
register then follow at fixed cycles.

===========================  =====================  =====================
step (end of cycle)          F: beam 2k, 2k+1       U: feed 2k, 2k+1
===========================  =====================  =====================
accumulator complete         7, 11                  9, 11
sender's output register     14, 18                 14, 16
spine register (top)         15, 19                 15, 17
receiver's context register  16, 20                 16, 18
receiver's operand register  17, 21                 17, 19
===========================  =====================  =====================

The projection therefore has seven cycles from the accumulator to the output
register, and the iterate update five. The table gives the operand register of
the lane that uses an element first. Elements of partitions 4 to 7 are first
used one cycle later (lane l in cycle 1 rather than 0, by the product order), so
the hop from the sender's output register to the operand register is three
cycles for the elements of partitions 0 to 3 and four for those of partitions 4
to 7, within the four that the requirements allow. Assertions in the partition
and the spine check it. The
receiver's context register is loaded in the consuming slot: even elements in
its cycle 0, odd elements in its cycle 4 (e) or 2 (x).

Turnaround, channel read to channel read:

======================================  =========  =========
step                                    F to U     U to F
======================================  =========  =========
budget (16 - 3 and 16 - 5)              13         11
complex multiply                        2          2
lane sum and accumulate                 1          1
projection or update, to output reg.    7          5
spine hop, to the operand register      3          3
spare                                   0          0
======================================  =========  =========

The channel register on the producer's side and the one on the consumer's side
cancel, so they do not appear. The turnaround counts the first product that uses
a result; a product one cycle later has one cycle more, which is why the hop of
partitions 4 to 7 can be four. The plan gave the projection five cycles and two
spare; we spend the spare on the projection, whose two multiplications by the
phasor need two cycles each. The update needs fewer than five, and its result
waits in the partition, so that the hop stays three cycles for x too.

Latency
~~~~~~~

===========================================================  ======
step                                                         cycles
===========================================================  ======
last input beat to the vector counted in the queues          3
wait for a start decision of a free context, at most         15
start decision to cycle 0 of the vector's first slot         3
16 phases                                                    248
U7 through the spine registers to the scaler's capture       11
output scaling, eight beats into the FIFO                    12
whole vector in the FIFO to its first beat offered           1
first to last output beat                                    7
total, against 320                                           300
===========================================================  ======

The bench measures the port-to-port figure, 300 cycles at most over its runs.

Sequencer
---------

The sequencer in the top runs a free slot counter from reset. At each slot
boundary it may start a vector in the slot's context when all of these hold: the
context is idle, the queues hold a whole vector, and one of three output credits
is free. Starting takes a credit, copies the step size and ring radii into the
context's copy, latches the active channel bank for the context, and issues the
two queue reads of the vector. The credit returns when the vector's last output
beat leaves, so no vector stops once started. A vector holds its credit for at
least 264 cycles, and three credits keep the interval at 128 cycles.

A partition learns the slot from ``seq_start``: the port is high in the cycle
before cycle 0, and ``seq_ctx``, ``seq_run``, ``seq_phase``, ``seq_iter``,
``seq_bank`` and ``seq_step`` hold the slot's values from that cycle until the
next ``seq_start``. The two queue reads of a vector that starts in a slot are at
the partition's port in cycles -1 and 0 of that slot, with ``sym_addr[0]`` giving
the beam, ``sym_ctx`` the context and ``seq_radius`` the context's radii. The
partition then computes t for the context and beam before cycle 8.

The start decision for a slot is made in cycle 5 of the slot before it, and the
``seq_`` ports are loaded in the cycle after the decision. A returned credit is
counted three cycles after the last beat of its vector is taken. The output
FIFO registers the handshake as ``credit_return``, the sequencer registers that
again in ``credit_late``, and the count takes it from there. When a vector
waits for a credit alone, with a context idle and the vector in the queues, its
first beat is offered after the last beat of the vector that frees the credit as
follows.

==========================================================  ==========
step                                                        cycles
==========================================================  ==========
credit return, last beat taken to ``credit_late``           2
``credit_late`` to the credit in the count                  1
wait for the next start decision                            0 to 7
start decision to cycle 0 of the vector's first slot        3
16 phases                                                   248
U7 through the spine registers to the scaler's capture      11
output scaling, eight beats into the FIFO                   12
whole vector in the FIFO to its first beat offered          1
total, last beat to the next vector's first offered beat    278 to 285
==========================================================  ==========

Each row counts from the cycle in which its step starts to the cycle in which
the next step starts, so the total is the difference of the two cycle numbers.
The scaler captures x in cycle 18 of U7's slot, one cycle after feed 2k+1
reaches the spine registers, and the FIFO offers a vector only when all eight
of its beats are written.

Memories
--------

All 24 macros sit behind wrappers (``slp_ram_queue``, ``slp_ram_chan``), and the
BIST collar muxes sit in front of them.

Channel store
~~~~~~~~~~~~~

Each partition holds its two rows and two columns of H, 64 elements, in two
``fakeregfile_64x64`` two-port macros, ``u_chan0`` and ``u_chan1``. A word holds
two elements. Macro m gives lanes 2m and 2m+1, so one read of each macro gives
the four lanes' elements.

==========  ===========================================================
bits        content
==========  ===========================================================
5           bank (active or shadow)
4           0 (the upper half of each bank is unused)
3           0 for the rows (F), 1 for the columns (U)
2:0         cycle c of the phase
==========  ===========================================================

In the word at cycle c, bits 23:0 hold lane 2m's element and bits 47:24 lane
2m+1's, each with I in the lower 12 bits and Q in the upper 12. Bits 63:48 are
0. Inverting the product order, element H[b,f] is stored twice:

- in partition b >> 1, rows half, at cycle c = 4·(b & 1) + 2·(f & 1) + (f >> 3),
  lane l = (f >> 1) & 3;
- in partition f >> 1, columns half, at cycle c = 4·(b & 1) + 2·(f & 1) + (b >> 3),
  lane l = (b >> 1) & 3.

A register-port write of H[b,f] therefore becomes one or two macro writes, with
a write mask of the element's 24 bits, always into the shadow bank.

Banks
~~~~~

The register port writes the shadow bank. A swap makes it active for the next
vector started, and each context latches its bank when its vector starts, so
vectors in flight finish on the bank that they began with. A channel write to a
bank that a running vector still uses waits, with ``cfg_ack`` held low, until no
context uses it (at most 256 cycles after the swap).

Settings follow the same rule. Each context copies the step size and the radii
when its vector starts, and the output scaler copies the 16 gains when it takes
a vector. Every output vector is computed entirely with the old settings or
entirely with the new ones, a vector never uses older settings than the one
before it, and vectors whose last input beat is accepted after the write's
acknowledge use the new ones.

Symbol queue
~~~~~~~~~~~~

Each partition's ``fakeram7_256x32`` (``u_queue``) holds its two beams' mapped
symbols for 128 vectors, at address {vector slot (7 bits), beam (1 bit)}. A
word holds I of the phasor in bits 11:0, Q in bits 23:12 and the ring in bits
25:24, and bits 31:26 are 0. The mapper writes all eight queues together, beam
2k in one cycle and beam 2k+1 in the next, and the sequencer gives the queue
reads priority over these writes. The queues advance together, so the top keeps
one occupancy count, which drives ``s_axis_tready``.

Top units
---------

- Mapper, at the west end: gathers three beats, checks the framing, looks up
  ring and phasor for the 16 indices, and writes the queues.
- Spine: for each partition a 112-bit register in the band at its own column
  (the x and e slices), driven east and west to all partitions.
- Sequencer: slot counter, contexts, queue pointers and occupancy, credits.
- Output scaler and a FIFO of three vectors at the east end. The scaler takes
  the 448-bit x of a finished vector from the spine registers, and forms two
  feeds a cycle.
- Register port with its crossing, and the configuration registers in the core
  domain.
- TAP and the memory BIST controller.

Clocks, resets and modes
------------------------

============  ====================  ==========  ================================
clock         func, capture, mbist  shift       tree
============  ====================  ==========  ================================
``clk``       0.941176 ns           10 ns       core, partitions, SRAMs
``cfg_clk``   8 ns                  10 ns       register port, cfg side
``tck``       20 ns                 10 ns       TAP and BIST control registers
============  ====================  ==========  ================================

The three clocks are asynchronous to each other in func, capture and mbist. In
shift they are one synchronous family with the same waveform and no clock
groups, so that every crossing of a scan chain between trees through a lockup
latch is timed. Setup uncertainty is 30 ps and hold 8 ps in every mode.

=========  =======  =========  ==============================================
mode       scan_en  test_mode  what runs
=========  =======  =========  ==============================================
func       0        0          the function
shift      1        1          scan chains, all trees at 100 MHz
capture    0        1          one capture cycle, clocks at functional rates
mbist      0        0          the BIST controller drives the macros at clk
=========  =======  =========  ==============================================

Clock gates (``slp_clock_gate``, the kit's ICG) take ``scan_en`` as their test
enable. They are open in shift and follow their functional enables in capture,
so scan tests the enables too.

Resets:

- ``rst_n`` enters a two-flop synchronizer on ``clk`` as data, so the core
  reset asserts and releases on clock edges. Every flop of the top and the
  partitions has a synchronous reset, because no ASAP7 scan flop has an
  asynchronous one. The partitions get it as ``rst_sync``, registered in the
  top. Counting the first rising edge of ``clk`` that samples ``rst_n`` low as
  edge 1, the synchronized reset is high from edge 2, the top's registers take
  their reset values at edge 3 and the partitions' at edge 4. ``rst_n`` must
  therefore stay low over at least two rising edges, which gives the partitions
  a reset over two edges. The output ports are gated by the raw ``rst_n`` as
  well, so they close at its assertion, between edges. In test_mode the
  synchronizer is bypassed, so that the reset is controlled from its port.
- ``cfg_rst_n`` does the same on ``cfg_clk`` for the register port's
  ``cfg_clk`` half, whose registers take their reset values at edge 3.
- ``trst_n`` resets the TAP controller, the instruction register and the BIST
  control register directly, in assertion and release, so the TAP answers the
  first ``tck`` edge after it. Its release is timed by recovery and removal
  checks against ``tck``.

The register-port handshake carries on through a reset of either side, so that
each request gets exactly one acknowledge. The request and acknowledge
synchronizers are reset by neither reset. While the request is held, the core
keeps a raised acknowledge, and its read data, through a core reset. It then
performs a held register write once more in its first cycle after the reset,
since the reset undid it, but not a CHANNEL write, whose effect lies in the
channel memory that the reset keeps. A CHANNEL write's column copy is due from
its row copy until it is issued, with the element, bank and data of the row
copy, and a core reset between the two only delays it to the core's first
cycle after the reset. Both copies therefore land in the bank that was the
shadow bank when the core performed the write. The port keeps ``cfg_ack`` high from its
rise until the request falls. The raw
``cfg_rst_n`` closes the port's take of a new request from its assertion, and
the synchronized reset keeps it closed until its release.

What each reset does alone, and what the ports do meanwhile, is in the
interface specification. The crossings are the register-port handshake (request
and acknowledge synchronized, address and data held), the TAP's BIST control
and status, the three reset releases, and the raw ``cfg_rst_n`` at the register
port's request flop.

Test
----

Scan
~~~~

Flops are swapped to scan flops after the floorplan and stitched in placement
order after global placement. The top has 128 chains (``scan_in[127:0]``,
``scan_out[127:0]``), and each partition 16. Each top chain runs through a
segment of the top's flops and then one chain of one partition, so every chain
has the same number of partition flops and lengths differ only by the top
segments, which are balanced to within one flop. A chain is at most 300 flops. A
lockup latch goes wherever a chain crosses clock trees or passes from the top
into a partition. A chain leaves its partition for the top's scan output, where
no flop captures it, so it ends on a buffer: a latch there would launch on the
falling edge and use up the port's 5 ns budget. No chain ends on a
synchronizer's first stage. In the RTL the
scan outputs are tied low.

Memory BIST
~~~~~~~~~~~

The controller in the top runs March C- at the core clock::

    ⇕(w0); ⇑(r0, w1); ⇑(r1, w0); ⇓(r0, w1); ⇓(r1, w0); ⇕(r0)

with words of all zeros and all ones, one operation a cycle. All eight queues
run together (10 × 256 operations), then all sixteen channel macros (10 × 64,
writes on the write port and reads on the read port), 3,200 operations and a
short drain, against 20,000 allowed. Commands reach the partitions over
registered ``bist_`` ports. Each partition's collar compares the read data and
keeps a sticky fail bit for each macro. The controller takes the 24 fail bits on
the edge at which done rises at the end of a run and holds them until the next
complete run ends, so neither a run's start nor a core reset clears them. The
TAP's status register reads them only under its synchronized done. A run
destroys the memories' contents, so the core must be reset after BIST before
functional use.

Floorplan
---------

- Top: a 2:1 rectangle. ``u_part0`` to ``u_part3`` form the north row, west to
  east, in R0 with their pin edge facing south. ``u_part4`` to ``u_part7`` form
  the south row in MX, pin edge facing north. Channels between partitions are at
  most 12 um and carry only routes and their repeaters.
- Spine: a band between the rows holding all top logic, the mapper and symbol
  pins at the west end, output scaling, FIFO and output pins at the east end.
  Register port and TAP pins are on the south edge at the mouth of the channel
  between ``u_part5`` and ``u_part6``.
- Partition: a rectangle at 54% starting utilization, all pins on the spine
  edge on M3 and M5. The context registers lie along the pin edge, and the lanes
  and projection behind them. Macros are placed only in R0, R180, MX or MY,
  because the kit's FinFET rows allow no rotation by 90 degrees. Their pin sides
  face the lanes.
- M6: each partition keeps the third of its height next to its pin edge free of
  its own M6 wires and straps, and the top runs the spine there. Partitions route
  M1 to M6, the top to M7, and M8 and M9 carry power.

Size
~~~~

The first synthesis of both levels (run synthesis_1) corrected the planned
sizes: a partition is planned at 17,000 cells (17,009 synthesized) and the top's
own logic at 14,000 (13,772), with ceilings of twice that, 34,000 and 28,000.
The partition's cell area, 3,471 um2, is close to the plan's estimate, because
its multipliers map to large full-adder cells. The lane count stays at four:
the channel store delivers four elements a cycle, and three lanes would stretch
the vector interval to 176 cycles (170.7 at best) against the required 128.

Die area
~~~~~~~~

The die area follows from the partitions' 54% starting utilization and the
planned outline, in whole rows (0.27 um) and sites (0.054 um), with a core
margin of 0.54 um on every side:

- Partition core: the synthesized partition netlist, macros included, has
  3,487.93 um2 of cells (the partition floorplan stage's log, on the netlist
  that the committed RTL synthesizes to). At 54% that is 6,459.1 um2, and at the planned aspect of
  86:94 it rounds to 285 rows of 1,556 sites, as the floorplan script
  computes them: a core of 6,465.6 um2 and a die of 85.104 x 78.030 um
  (6,640.7 um2).
- Top height: two partition rows, the 25 um spine band and 2 um at each die
  edge, 2 x 78.030 + 25 + 4 = 185.06 um, rounded to 681 rows: 184.95 um.
- Top width: twice the height, rounded to 6,830 sites, is 369.90 um, and
  369.90 x 184.95 um gives the goal on ``die_area_um2``, 68,413 um2
  (0.0684 mm2). The exact product is 68,413.005 um2, so the width is cut to
  the widest whole number of sites within the goal, 6,829 sites or 369.846 um.
  The four partitions of a row take 340.42 um and the edges 4 um, leaving three
  channels of 8.48 um, under the 12 um limit.
- Die area: 369.846 x 184.95 um = 68,403 um2.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells, so that a logic change after the base layers are
frozen can be made in metal alone. They stand in clusters on a regular grid, and
every placed logic cell lies within 20 um (Manhattan, from its centre to the
cluster's outline) of a cluster that holds every spare type.

==============  ==========================================  ===================
                partition                                   top
==============  ==========================================  ===================
grid            5 x 5 over the core, 16.80 x 15.39 um       21 along the band
                pitch, the reserved third included          (17.56 um), 3 in
                                                            each half channel
                                                            (26.55 um)
clusters        25                                          39
each cluster    NAND2x2, NOR2x1, INVx2 and XOR2x2 twice;    one of each of the
                BUFx2, BUFx4, AOI21x1, OAI21x1, XNOR2x2,    ten types
                SDFHx1 once
spares          350 (2.1% of the 17,012 synthesized cells)  390 (2.8% of 13,920)
ties            one TIELOx1 and one TIEHIx1 a cluster       the same
==============  ==========================================  ===================

The mix follows the logic of each level. The partition's datapath is
arithmetic (full adders, XOR and AND-OR cells), so it has XOR2 twice and the
two-input gates and inverters that any small fix needs. The top's own logic is
mostly registers, multiplexers and repeaters, so one of each type serves. Both
drive strengths of buffer repair a slow or heavily loaded net. The spare flop is
the kit's scan flop, SDFHx1, which has only an inverted output and no
asynchronous reset, like every flop of the design. A change that needs a reset
builds the design's synchronous one: the reset gates D through a spare NOR2 or
AOI21 (for example ``D = NOR2(rst, not data)``), with the level's synchronized
reset (``rst_sync`` in a partition) as its input.

The top needs more spares than 2% because its own area is split into the band
and six half channels, each of which needs clusters of its own to keep the 20
um reach. The rows along the west and east die edges beside the partitions are
only twelve sites long, too short for a cluster with its flop, so the floorplan
removes them. The band, the channels and the strips along the north and south
edges still hold every cell that the top needs there.

Every spare input, the flop's clock, scan enable and scan input included, is tied
to its cluster's tie-low cell, and every output is left open. The tie-high cell
is spare as well, a constant 1 for a change that needs one. Spare flops are not
on any clock tree and draw no clock power, and they are not in any scan chain. An
ECO that uses one moves its clock pin to the nearest leaf net of its level's
tree (the leaf buffers' nets of the core clock) and keeps its scan pins tied
low, so that the flop stays out of the chains and the chain lengths, balance and
lockup latches stay those of the release. Where the new register must be
scanned, it goes into one of the shorter chains of the same clock tree, after
its last flop and ahead of any lockup latch at its end, so that no new latch is
needed and the chains stay within two flops of each other and under 300. The
chain tables and patterns are then written again (integration notes,
Metal-only changes).

The spares are placed by their own stage after the power grid and before global
placement, at grid points that the stage finds free by querying rows, taps,
macros with their halos and blockages. Placed first, they keep exact grid
positions, and global placement, legalization, the clock tree and repair treat
them as fixed cells. Placed after detailed placement, they would need free sites
at every grid point of a core that is by then 61% full, and pushing logic aside
there would disturb a placement whose timing is met. The spare gates and tie
cells carry dont_touch, so that repair does not buffer or resize them. The flops
do not, because the clock tree builder stops on a flop that carries it.

The partition's outline, pins and pin order and the top's die are those of
release 1.0, and the pin lists of both levels are compared with those of 1.0 at
every sign-off. Starting utilization is still measured on the logic alone (the
partition's 53.95% against 54%). Spares take the place of filler cells and are
not counted in it. They take 1.3% of the partition's standard-cell area and
1.1% of the top's.

Power grid and drop
-------------------

Partitions have M1 and M2 rails, M5 straps and M6 straps outside the reserved
band, with pins on M6. In the reserved third, next to the pin edge, the M5
straps alone carry the current to the nearest M6 strap, up to 28 um away. They
are 0.312 um wide, a VDD and a VSS strap every 2.7 um (23% of M5): with the first
grid's 0.12 um straps every 5.4 um the partition dropped 1.68% there, against
its 0.6% share. The top has M7, M8 and M9 straps, fed by bumps on a 50 um
grid over the whole die, VDD and VSS alternating. The 3% static drop at 1.25
times full load is shared: 0.6% in a partition and 1.8% at the top, so that their
sum stays under 3% with margin. Macro power is counted as 1.2 mW for each
256x32 and 1.14 mW for each 64x64 two-port (0.5 mW for a 64x28, scaled by word
width); both are estimates.

Top grid
~~~~~~~~

The top's drop is judged at the typical corner (0.7 V), where 1.8% is 12.6 mV,
and we aim at 1.62% (11.3 mV) on both rails, so that the partition's 0.6% and
the chip's own share keep room within 3%. The power check gives 245.3 mW
(top_grid_3). Each partition draws the 29.83 mW of its own workload
(part_signoff_6), which uses every slot, and the band the rest.

==============================  ==========  =========
load, each rail                 power       current
==============================  ==========  =========
each partition                  29.83 mW    42.6 mA
band                            6.5 mW      9.3 mA
whole top                       245.3 mW    350 mA
each bump (14 a net), average   \-          25.0 mA
==============================  ==========  =========

The drop analysis draws a hardened block's current at the middles of its ten M6
pin straps of each net, so every strap carries 4.3 mA to its middle. The 7 by 4
bumps alternate with VSS at the south-west corner. The partitions stand 93.3 um
apart, and every partition's middle lies within 10 um of an even bump column
(columns 0, 2, 4 and 6 are 9.8, 3.1, 3.2 and 9.8 um from the middles of the four
columns of partitions). In the bump row over the southern partitions' pins those
bumps are VSS, and in the row over the northern ones they are VDD. So each
southern partition draws VDD, and each northern one VSS, from bumps 40 to 50 um
away: one at its edge in the same row, one in its spine-facing third. That net
is the row's weak net, and the end partitions, with no bump beyond their outer
edges, are its worst case. The grid is sized for it, stage by stage from the
bumps down:

- Bumps to M9. Each 16 um pad feeds the three M9 straps of its net under it, at
  points every 2 um. The analysis takes these points as ideal sources.
- Mesh. M9 runs north to south and M8 east to west, each net 2 um wide every 6
  um at 0.4 ohm a square, so a net's M9 or M8 alone is 1.2 ohm a square. This is
  the densest that the deck allows: 2 um is the largest width on either layer
  (M8.W.5, M9.W.5), and metal with edges over 1 um long needs 1 um of spacing
  (M8.S.8, M9.S.8), so M8 and M9 cannot be widened. M7 over the partitions adds
  0.544 um every 1.8 um for each net, 1.3 ohm a square north to south. Its tracks
  between the straps carry the top's wires (6,260 um of them over the partitions
  in top_signoff_7), so it is not made denser. Current from the bump in the same
  row flows sideways on M8 alone, at about twice the resistance of the path down
  from the spine-facing bump on M9 and M7 together.
- M8 bias. Over each row, one M8 strap of the strong net in four (southern row)
  or in three (northern row) is given to the weak net, with its vias. The weak
  net's M8 then has 0.96 and 0.90 ohm a square, the strong net's 1.6 and 1.8.
  The strong net draws from the bump next to the partition's middle, so it can
  spare the metal. The northern row takes the larger share, since its weak net
  was the worse rail. With one in three in the southern row as well, VSS of the
  southern end partitions became the worst instead.
- Via stacks. Each crossing of M7 and M8 has 182 cuts of V7 and each crossing of
  M8 and M9 306 cuts of V8, well under a milliohm per partition in all.
- Pin straps. A pin strap is 1.32 ohm/um of M6 (0.288 um at 0.38 ohm a square),
  and each M7 strap of its net reaches it through 21 cuts of V6 at 8.2 ohm
  (0.39 ohm). With one M7 grid for the whole die, the weak net's nearest strap
  stood up to 0.87 um from a partition's middle (0.76 ohm to the middle, with
  the straps beyond). Each row of partitions now has M7 straps of its own, at
  the same 1.8 um pitch and offset so that the weak net's strap crosses every
  partition's pins at their middle: 0.39 ohm in parallel with 2.8 ohm on each
  side, 0.30 ohm. The outer 8 um of each partition and the 13 um next to its
  spine edge keep one pair of straps in three, as before, for the top's wires.

=========================  =============  ==========  ==========  ==========
stage, worst partition     resistance     current     derived     measured
=========================  =============  ==========  ==========  ==========
before: VDD of u_part4     \-             42.6 mA     \-          13.2 mV
pin stage                  0.76 ohm       4.3 mA      3.2 mV      \-
mesh and via stacks        \-             42.6 mA     10.0 mV     \-
after: VDD of u_part4      \-             42.6 mA     \-          9.53 mV
pin stage                  0.30 ohm       4.3 mA      1.3 mV      \-
mesh and via stacks        \-             42.6 mA     8.2 mV      \-
after: VSS of u_part0      \-             42.6 mA     \-          10.3 mV
pin stage                  0.30 ohm       4.3 mA      1.3 mV      \-
mesh and via stacks        \-             42.6 mA     9.0 mV      \-
=========================  =============  ==========  ==========  ==========

Measured figures are the worst partition's node in the power check of
top_signoff_7 (before) and top_grid_3 (after). The mesh and via stacks are the
measured total less the derived pin stage, so they take 1.8 mV less on VDD of
u_part4 after the M8 bias. The mesh is two-dimensional and has no closed form
here. The bias was sized by comparing candidates from one strap in two to one
in five in a static drop analysis of the grid stage's layout with the
partitions' power, run outside the flow, before the power check measured the
one chosen.

==============================  ===============  ===============
figure                          top_signoff_7    top_grid_3
==============================  ===============  ===============
static drop VDD                 1.88% (u_part4)  1.36% (u_part4)
static drop VSS                 1.83% (u_part3)  1.48% (u_part0)
combined drop VDD               3.10%            2.45%
combined drop VSS               2.98%            2.54%
==============================  ===============  ===============

The combined drop is 1.25 times the sum of the top's and the partition's, with
the partition's 0.596% on VDD and 0.557% on VSS (part_signoff_6). The rails still differ by about 0.8 mV, which was not traced to
one stage: the two rows are mirror images except for the order of the nets in
the M8, M9 and pin straps and for the size of the M8 bias.

The partition's own drop builds up in its reserved third, next to the pin edge.
There the cells draw through the M5 straps alone (0.312 um, a VDD and a VSS strap
every 2.7 um) from the last M6 strap 26 um away, and the drop rises to 4.2 mV at
the pin edge (part_signoff_6). Elsewhere it stays under 1 mV, except for up to
2.9 mV beside the macros. Margin at the pin edge costs tracks that the design
needs. M6 straps in the band would take the top's spine, which runs on M6 over
that third. Wider M5 straps would take M5 tracks in the band, where the pins
stand on M5 and every pin net leaves the edge on its own M5 or M3 track: 0.6 um
straps would take 12 more of every 56 M5 tracks there (21%). The partition's grid
is therefore left as it is, at 0.596%.
