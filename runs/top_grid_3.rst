top_grid_2 and top_grid_3: row grids, M8 bias and the partition's cuts in its abstract
=======================================================================================

The partition's abstract was written again with its edge cuts, and the top was
laid out again from placement on the new grid, at 8 threads (commits 58bf0df
and 207d5b1 for the abstract, and the grid of this record). The partition's own
layout did not change: its DEF has the digest of part_signoff_6. Each figure
below comes from a sign-off run of some checks alone, with ``-j 4`` and an output
folder of its own:

- ``signoff/slp_part.toml --only power,lvs``: 29.831 mW, so that the top's drop
  check counts each copy at its own workload (run so_partpw).
- ``signoff/slp_top.toml --only power,ir`` (top_grid_2), ``--only slack`` and
  ``--only drc,routing``.

The partition's GDS had a new digest after the rebuild although its DEF had not
changed, because the stream wrote the date into the file. The stream now writes
no dates, so a rebuilt block keeps its digest and the top's drop check still
finds the partition's run.

Drop
----

At the top's 245 mW each southern partition draws VDD, and each northern one
VSS, from bumps 40 to 50 um away, since the bump next to every partition's
middle in the row over its pins is of the other net. Two stages carried that
weak net's drop (specification, Power grid and drop, Top grid):

- The pin straps. One M7 grid for the whole die left the weak net's strap up to
  0.87 um from the middle of a partition's pins, where the analysis draws its
  current (0.76 ohm, 3.2 mV at 4.3 mA a strap). Each row of partitions now has
  an M7 grid of its own, offset so that the weak net's strap crosses the pins at
  their middle (0.30 ohm, 1.3 mV).
- The sideways path on M8 from the bump at the partition's edge. M8 and M9 are
  already at the deck's largest width (2 um) and the spacing that it asks for
  long edges (1 um), so they could not be widened. Over each row one M8 strap of
  the strong net in four (south) or three (north) now belongs to the weak net.

Candidates were compared in a static drop analysis of the grid stage's layout,
with the partitions at 29.83 mW and the bumps as sources, outside the flow: a
global shift of the one M7 grid (no gain over 1.73%), the row grids alone, and
the bias at one strap in two to one in five. With one in three in both rows
the southern end partitions' VSS became the worst rail, so the south takes one
in four. The power check then measured the one chosen:

=====================  ===============  ===============
figure                 top_signoff_7    top_grid_2
=====================  ===============  ===============
top power              245.19 mW        245.17 mW
drop VDD               1.8831% u_part4  1.3936% u_part4
drop VSS               1.8273% u_part3  1.5301% u_part0
=====================  ===============  ===============

::

    drop/VDD: 1.3936 % (at most 1.8), 9.75 mV at u_part4 (44.712, 27.453)
    drop/VSS: 1.5301 % (at most 1.8), 10.7 mV at u_part0 (44.778, 157.113)
    note: static, with ideal supplies: VDD at the 324 points of power.sources; VSS at the 324 points of power.sources

Both rails are under the 1.62% that we aim at. The bump feeds did not move, and
``signoff/slp_top_power.toml`` still matches the grid stage's report.

Cuts at the partition pins
--------------------------

The abstract now carries, as obstructions, the partition's 5,526 V2, 3,656 V3,
3,289 V4 and 275 V5 cuts within 1.2 um of its outline, taken from its GDS. The
two V4 cuts of the partition next to which top_signoff_7's markers lay are
among them, at (64.800, 0.384) and (6.720, 0.624) um in the partition. The
top's router finished with 0 violations, the routing check passed, and the DRC
check found no marker in the classes that it judges:

::

    PASS  routing      6 of 6 items passed, 775 s
    drc deck: ran 258 rules; markers in build/so_drc2/drc/violations.txt
    note: the deck ran on 141 of the die's 703 windows; --seed draws others
    note: 351956 markers lie in 16 rules that stock blocks break too, and are not judged

The check draws 141 windows, so this figure covers a fifth of the die. The
router's keeping of cut spacing to the abstract's cuts covers every pin.

Timing
------

Setup at the top is +25.2 ps and hold +7.0 ps (``--only slack``, 96 of 96
items), against +63.7 ps and +6.1 ps in top_signoff_7. The worst setup path is
the same in both, ``s_axis_tlast`` to ``u_mapper.queued[3]``, and it gained one
hold buffer and one rebuffer in the rebuilt layout (arrival 1.240 ns against
1.199 ns). The layout was rebuilt from placement, so its hold repair differs.
The grid left the top as many M7 tracks as before: the partitions' dense parts
keep one pair of straps every 1.8 um, at other places, and the strips at their
edges one pair in three.

Slivers and the bias vias (top_grid_3)
--------------------------------------

A second draw of DRC windows on the layout of top_grid_2 (``--only drc --seed
2``) found one marker in a judged class:

::

    rule/V7.M7.EN.1: 1 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (0.91, 83.35) in slp_top; stock blocks have none

pdngen fills the room at the core's east and west edges with M7 straps of the
narrower widths of the width table, 32 and 160 nm (8 of 32 nm and 4 of 160 nm
here; top_signoff_7 had such straps at the east edge too). At (0.91, 83.35) a
32 nm VDD strap ends at an M8 strap, and the via there has 5 nm of M7 beyond
its last cut. The grid stage now removes every M7 strap narrower than 544 nm,
with its vias; the full straps beside them join the same M6 and M8 straps, and
both nets still pass the grid stage's connectivity check.

The same look at the vias showed that the M8 bias had taken a via of a 32 nm
strap (26 cuts in one column) for its new crossings, the last one that it
found, in place of the one of the full straps (182 cuts). It now takes the via
that pdngen placed most often between the two layers. The layout was rebuilt
from placement (top_grid_3, commit 567195c) and checked again in the same way:

=====================  ===============  ===============  ===============
figure                 top_signoff_7    top_grid_2       top_grid_3
=====================  ===============  ===============  ===============
top power              245.19 mW        245.17 mW        245.32 mW
drop VDD               1.8831% u_part4  1.3936% u_part4  1.3614% u_part4
drop VSS               1.8273% u_part3  1.5301% u_part0  1.4786% u_part0
setup                  +63.7 ps         +25.2 ps         +39.8 ps
hold                   +6.1 ps          +7.0 ps          +6.6 ps
router's violations    0                0                0
DRC, default draw      2 (V4.S.1-2-3)   0                0
DRC, draw of seed 2    not run          1 (V7.M7.EN.1)   0
=====================  ===============  ===============  ===============

The two draws of top_grid_3 take 141 windows each of the die's 703, up to 282
between them.

What was not run
----------------

The whole runs of both levels and the project's own checks follow in the next
record. The DRC figures are those of the check's sampled windows, and the
pending rows of both items were still in place during the runs of top_grid_2,
so each reported them to be removed; they were removed before top_grid_3.
