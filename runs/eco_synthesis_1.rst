eco_synthesis_1: why an ECO's synthesis could not be proved, and synthesis by units
==================================================================================

Cause
-----

The partition's ECO trial (eco_trial_part_1) changed one register of the BIST
collar, and sign-off's equiv check then left 38 of lane 0's ``product_iq``
registers undecided. We synthesized release 1.2's partition RTL and the same RTL
with the collar patch (``eco/slp_part.rtl.patch``) with 1.2's synthesis script,
and compared the logic in front of every register of the two netlists
(``scripts/register_cones.py``; a cone is the same if it holds the same cells joined
in the same way, whatever they are called). The run of the unpatched RTL gave
1.2's netlist byte for byte.

The whole partition was one flat design, built as a whole. Synthesis draws the
cells of a flat design anew on any change of its text, so a change of one
register moved the build everywhere: 1,448 of the 3,902 registers got another
cone, and only 5 of them are in the collar. The patched netlist has 16,952 cells
against 17,012.

======================  =========  ==================  ==========================
unit                    registers  other cone, flat    other cone, by units
======================  =========  ==================  ==========================
collar (patched)        6          5                   3
lanes 0 to 3            4 x 195    180, 180, 178, 179  0
MAC array               162        119                 0
projection              477        389                 0
target                  308        128                 0
update                  338        87                  0
control                 167        3                   0
context                 1,664      0                   0
all                     3,902      1,448               3
======================  =========  ==================  ==========================

(registers of the flat netlists; the netlists by units hold 4,036, see below.)
The top's flat build behaved the same way with the output FIFO's patch: 2,510 of
its 4,932 registers got another cone, in every unit. By units, 73 did, all in
the output FIFO.

Equivalence decides two netlists quickly where they share their structure, so
that it can pair inner points and cut the cones there. The lanes' product
registers sit behind 13 by 13 bit multipliers. In the trial the layout carried
the release's multipliers and the ECO's synthesis new ones: the cone of
``product_iq[10]`` held 167 cells in the one and 173 in the other. With no inner
point in common, the proof of each product bit is one problem over the whole
multiplier, which is hard for any SAT-based proof. The project's own proof of the
same netlists reported these points as not decided when its budget ran out, with
1,956 to 2,743 gates over 29 inputs each (``tools/excerpts/eco_trial_part_1.txt``),
and sign-off's equiv stopped at 749 s with 38 registers undecided. Where both
netlists carried the same multipliers (spares_1 against its own synthesis), the
same checks proved all registers in under a minute.

Fix
---

Each level is synthesized by units: every module that the level's top module
instantiates, and the MAC array's lanes, is built once with the ports of its text,
and no logic crosses its borders (``designs/slp_part.units``,
``designs/slp_top.units``, floorplan notes, Synthesis by units). The synthesis
writes each unit's port times and loads (``borders.txt``), and an ECO's synthesis
reads the release's, so that every unpatched unit keeps the times it was built for.
``scripts/eco_units.py`` then compares the two netlists unit by unit and fails
unless every unpatched unit comes out cell for cell the same. On the collar patch
it finds every unit but the collar the release's, and on the output FIFO's patch
every unit but the FIFO. It fails on a wrong list of patched units and on two
netlists of different builds (it was seen to fail on 1.2's flat netlist against the
netlist by units).

We tried the other forms of kept borders first. Borders that logic may still cross
(the synthesis's default for kept modules) rebuilt every unit on the collar patch,
and keeping only the collar, the lanes and the MAC array left the rest of the
partition one flat design, which again changed with the patch.

Cost
----

Nothing crosses a border, so logic that a flat build shares or removes across units
stays. At the default effort this cost 568 cells (17,577), over the 3% that the
partition may grow; at high effort the partition has 17,146 cells (+0.8%) and the
top's own logic 13,508 (13,912 flat).

The 134 added partition registers are bits that no logic reads beyond their unit's
ports, mostly bit 0 of every spine element in the context registers, which a flat
build removes. They are kept and scanned. They change the layout in two ways,
which the flow now handles:

- The outline and pins moved. The die was sized from the netlist's area, and the
  pin step placed pins by their connections, which now include bit 0 of each spine
  element. A first layout grew the die to 85.48 x 78.30 um and moved 1,189 of the
  partition's 1,197 signal pins. The floorplans now hold the released outline (285
  rows of 1,556 sites, 54.4% starting utilization for this netlist) and place every
  signal pin from the released pin list (floorplan notes, Pins).
- The pin edge is more crowded. The first route left 4 shorts between pin nets
  inside the pin-access strip, and a second detailed route left 4 again. The global
  route now keeps 70% of M2 and M4 in the 0.57 um strip along the pin edge free of
  other nets, and nets that the detailed router leaves in markers are taken up and
  routed again (one short, on ``spine_x_in[334]``, cleared in the first round).

At the top, every spine gate now carries its unit's path, so the spine fences of
the floorplan caught them and closed the band to every other cell (GPL-0301). The
fences had held nothing in any release: the scan swap re-creates every flop, so the
spine registers had left their regions before global placement. The fences were
removed, which leaves the top's placement as it was.

The top by units
----------------

The top by units routed clean, but its first sign-off timing (``--only slack`` on
the working build) failed: setup -18.7 ps at SS inside the scaler
(``u_scaler.partial[2][0][6]`` to ``product[2][19]``, a data path of 899 ps of
mostly LVT full adders against 792 ps in 1.2) and hold -3.3 ps at FF (scan path
``u_scaler.gain_held[14]`` to ``u_config.gains[23]/SI``). The scaler unit is built
once against an estimate, which called its sums met with 0 ps to spare. The top's
units are now synthesized with more setup uncertainty than the SDC's 30 ps
(``constraints/slp_top_synth.sdc``, read by synthesis alone). With 100 ps setup
read +18.9 ps and hold -1.6 ps at FF, on scan inputs into the output FIFO's first
flops, so the top's route stage repairs hold to 16 ps in place of 12; setup and
hold then read +17.7 and +2.3 ps, as the whole run top_signoff_11 confirmed.

That run failed the crossing check on the reset synchronizers. Their output is
``test_mode ? !rst_n : !stage2``, with test_mode 0 by case analysis in func and
mbist. Built as a unit, the multiplexer came out as an OA222 with a consensus
term (``!rst_n | !stage2``), so the raw resets still reached 37 and 684 endpoints
behind the synchronizers; 1.2's flat build had made an AO21 that the constant
closes, and flattening the synchronizer into the top (trial T7) merged it into the
register port's reset logic, which failed the same way. The multiplexer is now a
kit cell in the RTL (AOI22 and an inverter, ``rtl/slp_reset_sync.sv``), and the
crossing check passes. The new text drew the top's cells anew (14,383 cells against
13,450): with 100 ps of uncertainty setup read -12.6 ps, with 80 ps +11.1 ps and
hold +10.3 ps, and 120 ps stopped the scan stitch, whose chains came out 3 flops
apart. The top takes 80 ps.

The top's hold buffers stayed far above 1.0's 3,379. The clock tree came out less
even: the scaler's gated registers (gain_held, x_held, behind its capture gate)
reached their clock 12.5 ps after the mean of the top's registers, after the config
and spine registers that feed them, and the hold repair padded those paths (761
buffers from config to gain_held alone, against 3 in 1.2). Three attempts on the
clock tree stage, each through routing from the same placement:

==============================================================  ============
attempt                                                         hold buffers
==============================================================  ============
tree as the flow builds it                                      4,070
the scaler's clock gate one level up the tree (flops 7.4 ps     about 5,070
before the mean; the scan paths out of them then needed pads)
every clock gate on the tree net within 40 um that brings its   4,445
flops nearest the mean (the scaler's gate found none better)
==============================================================  ============

None reached the target, so the flow keeps the tree as it builds it. With the
synthesis margin and the route's hold margin of 16 ps the top of release 1.3
carries 4,510 hold buffers. The figure and its cause are listed as a miss
(``tb/pending``).

Not run
-------

The flat ECO synthesis was not laid out again; its figures above are those of
synthesis.
