Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each row gives the failing case, its severity, the fix that the
specification now carries, and the test or run that must show it. Rows R1 to
R11 come from the review of the plan, R12 to R14 from a second review of the
plan, R15 and R16 from writing the specification's pipeline, R17 from the
partition's first sign-off run, and R18 from the bench.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Sink always ready, source always valid. Every vector holds an output
       credit for at least 264 cycles, longer than a context's 256-cycle turn,
       so two credits give one vector per 132 to 136 cycles and latency grows by
       8 cycles a vector until it passes 320.
     - high
     - Three credits and an output FIFO of three vectors; a credit is taken at
       the start and returned with the last beat.
     - bench runs workload (interval) and latency (64 vectors every 128 cycles)
   * - R2
     - The contexts start in slots of opposite parity, so output vectors leave
       in pairs and the longest gap between last beats reads 248 cycles, never
       128.
     - high
     - The interval figure is the mean spacing of the last beats over at least
       32 vectors after the first two, and the interface says that vectors can
       leave in pairs.
     - bench run workload, goal bench_interval_cycles
   * - R3
     - A vector that is ready one cycle after a slot starts, with only one
       context free, waits up to 15 cycles for its next slot. The latency table
       was short by that wait.
     - medium
     - Latency table corrected (293 cycles against 320).
     - bench run latency, with arrivals on every residue modulo 16 cycles
   * - R4
     - A TDO launched on the falling edge of tck leaves nothing of the 10 ns
       output budget in a 20 ns period (about -0.1 ns at SS).
     - high
     - tdo is launched from a rising-edge register; the chip top retimes it on
       the falling edge, as the interface says.
     - sign-off timing of tdo in func, capture and mbist
   * - R5
     - Turning all three macros to face the lanes from the far edge needs 98 um
       of a 94 um edge before halos.
     - high
     - Superseded by R13: no macro is rotated, all stand upright with their pin
       sides toward the lanes.
     - partition placement run and the floorplan check
   * - R6
     - With all spine registers in the middle, a cut just west of them carries
       1,344 nets against about 1,290 M6 tracks.
     - medium
     - Each partition's slice is registered at its own column and driven both
       ways, so every cut carries 896 nets.
     - top global route (no overflow) and the reserved-M6 check
   * - R7
     - The hop was counted to the receiver's context register, one cycle short
       of the use at the operand register, so two more spine stages would have
       made five.
     - medium
     - The hop is counted to the operand register: three cycles, four allowed.
     - hop assertions in the partition and the spine
   * - R8
     - "Every other slot of its own" read literally gives one vector per 256
       cycles.
     - medium
     - A context runs in every one of its own slots, that is, every other slot.
     - bench run workload
   * - R9
     - A setting written while a vector runs would change it from some
       iteration on, giving an output that matches neither the old nor the new
       settings; waiting for idle would hold the acknowledge forever under load.
     - medium
     - Contexts copy step and radii at their start, the scaler copies the gains
       when it takes a vector, and the interface states the order rule.
     - bench run settings
   * - R10
     - A synchronized trst_n release keeps the TAP in Test-Logic-Reset for two
       tck edges, so an access that drives TMS from the first edge loads no
       instruction.
     - medium
     - trst_n acts directly on the TAP controller and instruction register;
       recovery and removal are timed against tck.
     - bench run reset_tap; sign-off recovery and removal checks
   * - R11
     - With the clocks in asynchronous groups in shift, chain crossings through
       lockup latches are not timed, so a missing latch passes.
     - medium
     - In shift the three clocks are one synchronous family with no groups.
     - sign-off timing of shift at SS and FF; scan shift simulation
   * - R12
     - rst_n pulsed in mid-vector while the framer keeps its beats: a beat
       counter restarted at 0 takes A1, A2 and B0 as one vector and stays
       misaligned for ever.
     - high
     - Framing follows tlast. The beat after a tlast starts a vector, and a
       vector whose tlast is not on its third beat is dropped, up to the next
       tlast if it is missing.
     - bench runs reset_core and framing
   * - R13
     - The channel macros were to be turned by 90 degrees. FinFET rows allow
       only R0, R180, MX and MY, and an abstract-only macro passes DRC and LVS
       even when rotated.
     - high
     - Macros are placed only in R0, R180, MX or MY, upright, with their pin
       sides facing the lanes.
     - the floorplan check (fails on a rotated macro) and the partition
       placement run
   * - R14
     - Clock gates with test_mode as test enable are open in capture, so a
       stuck enable (for example of a context register) is never detected by
       scan.
     - medium
     - The gates' test enable is scan_en: open in shift, functional in capture.
     - scan capture simulation on the final netlist (not yet run)
   * - R15
     - The projection needs two multiplications by the phasor (into and out of
       the point's frame), two cycles each, which does not fit the five cycles
       planned for it.
     - medium
     - The projection takes seven cycles and spends the F-to-U spare. The
       turnaround stays at its budget of 13 with none left.
     - specification's pipeline table; hop assertion; bench runs
   * - R16
     - The U-to-F spare of four cycles, if left to the hop, makes the x hop six
       cycles from the sender's output register to use, over the limit of four.
     - medium
     - The update's result waits in the sender and reaches its output register
       at cycles 14 and 16, so the x hop is three cycles like e.
     - hop assertion in the partition
   * - R17
     - A lockup latch at each chain's exit from a partition opens on the falling
       edge of the 10 ns shift clock, so the scan output's 5 ns budget is spent
       before the latch launches: shift setup 170 ps short at SS in the
       partition's first sign-off run.
     - high
     - Chains end on a buffer. Latches stay where a chain crosses trees or
       enters a partition, where a flop captures it.
     - sign-off timing of shift at both levels; the floorplan check fails a
       chain that ends on a latch
   * - R18
     - The BIST run bit left at 1 through a core reset starts a new run when
       the reset ends, so the function is lost for about 3,300 cycles after the
       reset that must follow BIST.
     - low
     - Specified as it is built: the run bit belongs to the TAP and a core
       reset does not clear it, so a reset that ends with the bit at 1 starts a
       run, as the bit's crossing does. The BIST procedure in the interface
       clears the bit before the core reset that follows a run. The RTL is
       unchanged.
     - not covered by a bench run (the bench clears the bit before its reset,
       as the procedure says)
