tree_1: why the top lost its margin in 1.1, and the trials that brought it back
===============================================================================

Builds compared
---------------

Both releases were laid out again on this machine from clean checkouts, with
``make THREADS=8`` through ``route-top gds-top handoff``: 1.0 from commit
74708b6, 1.1 from commit 299d135, whose design and flow are those of a091b23.
Their routed tops match the releases' records (cell area 5,038.9 and 5,298.2
um2). ``scripts/top_tree.py`` then timed each routed top with the partitions as
their timing views and the route stage's parasitics, one corner a session, and
wrote ``runs/excerpts/top_tree_1.txt``, which also carries trial W below. Its
figures are the project's own timing, not sign-off's; on 1.0 and 1.1 they read
setup +34.8 and -1.9 ps and hold +7.0 and +0.1 ps against sign-off's +39.8 and
+1.6 ps and +6.6 and +0.5 ps.

The picture ``doc/images/top_tree_1_1.png`` shows 1.1's top: partitions grey,
clock tree buffers blue, clock gates green, hold buffers red, spare clusters
yellow.

Two figures of the request differ from what was read here. 1.1 has 5,059 hold
buffers, counted as instances named ``hold<N>`` in the routed top, the rule
that gives 1.0's 3,379; the 5,521 of spares_1 came from that run's working
build, whose top pins had moved and which was laid out again before 1.1
(rebuild_5). And 1.0's clock tree report, written from top_signoff_8's files,
reads 44.1 ps of skew over all flops at SS, not 40.1.

What changed in the clock tree
------------------------------

From the excerpt (SS, func; arrival midway early and late):

==========================================  =================  =================
clk                                          1.0                1.1
==========================================  =================  =================
tree buffers, clock gates, levels            374, 25, 13        369, 25, 11
partition clock pins                         233.2 to 243.6 ps  186.2 to 209.8 ps
pins plus the view's mean insertion          432.9 ps           385.8 ps
spine registers, mean                        432.3 ps           372.6 ps
config registers, mean                       433.8 ps           377.1 ps
scaler's gain_held (behind a clock gate)     429.5 ps           387.8 ps
scaler's x_held (behind a clock gate)        429.5 ps           384.9 ps
==========================================  =================  =================

The tree is two levels shallower and reaches the top's registers about 60 ps
earlier, partitions included: that alone costs nothing. What costs is where the
builder put skew:

- The scaler's gated registers gain_held and x_held, which take the config
  registers' gains and the spine's samples, come 11 to 12 ps after those
  registers in 1.1 (means; 8 to 9 ps at FF); in 1.0 they came 3 to 4 ps before
  them.
- The partition clock pins lie 23.6 ps apart (1.0: 10.4 ps), the eastern pair
  latest. Partitions 1 and 5 launch their outputs into the spine that much
  earlier than partitions 3 and 7.

The tree builder was timing-driven, and with ``-max_skew 30`` it reported 63.0
ps of skew in 1.1 against 46.4 ps in 1.0 (CTS-0912), which it counts within
the limit. The inputs that changed between the two (the spare clusters, the
removed edge rows and the rebuilt partition, whose timing view gives 4 to 6 ps
less insertion) moved its result in steps, not smoothly. Trial A
(``-useful_skew 0``) gave the same tree, so it is not skew spent on purpose by
that option.

Where the hold buffers went
---------------------------

Worst hold path through each hold buffer at FF, with the layout flow's own
constraints (the repair's view), from the excerpt:

===================================  =====  =====
start, end                           1.0    1.1
===================================  =====  =====
output FIFO, its scan inputs         1,823  1,823
partition outputs, spine             307    739
config, scaler gain_held (D and SI)  124    1,130
spine, scaler x_held (D and SI)      24     262
all others                           1,101  1,105
total                                3,379  5,059
===================================  =====  =====

The growth of 1,680 is in the three groups that the tree's skew makes short:
partition to spine (+432), config to gain_held (+1,006) and spine to x_held
(+238). The clock tree stage of 1.1 found 1,350 ends missing hold and put in
2,299 hold buffers, the route stage 2,692 more.

The hold repair also pads ends that already meet its margin. Read at both
corners on the final parasitics, 2,888 of 1.1's hold buffers sit on paths with
40 ps or more of hold slack, against 180 in 1.0: the tree that the later repairs
retuned, and the paths that they changed, left them with nothing to do. Those
buffers are the cell area that 1.1 gained beyond its 57.4 um2 of spares.

The scaler's setup
------------------

1.1's worst setup path, ``u_scaler.operand_gain[0][5]`` to
``u_scaler.partial[0][1][15]``, reads -1.9 ps here; 1.0's worst scaler path
+36.6 ps. The loss is in the data path, not the clock: launch minus capture is
52.5 ps in 1.1 and 55.6 ps in 1.0, while the data path is 792.1 ps against
748.9. It runs through 29 cells, 11 of them buffers (1.0: 24 and 5), with 13 of
its 14 full adders in LVT, and starts 44 um from its first adder. The route
stage's repair aimed 5 ps past the clock and stopped there. The path's ends lie
4 and 7.5 um from spare clusters, as in every build with spares; with the same
clusters, trial W reads +43.7 ps on the worst product path and +60.5 ps on the
worst partial-sum path.

Trials
------

Each trial changed the top's clock tree stage and route stage only, from 1.1's
placement, and ran through routing, since most hold buffers come from the route
stage's repair; its figures are the project's own timing after routing (setup at
SS and hold at FF in func; skew of clk over all flops at SS, timed flat with the
partitions' netlists and parasitics). Trials A to U ran at four threads.

=====  ======================================================  ======  ======  ======  =====  =======
trial  change against 1.1                                      hold    setup   hold    skew   area
                                                               bufs.   ps      ps      ps     um2
=====  ======================================================  ======  ======  ======  =====  =======
1.1    none                                                    5,059   -1.9    +0.1    54.4   5,298.2
A      ``-useful_skew 0``                                      5,059   -1.9    +0.1    54.4   5,298.2
B      ``-max_skew 15``                                        7,321   -11.6   +7.2    43.5   5,430.7
C      tree for balance alone (``-no_timing``)                 4,026   +14.4   +2.9    46.3   5,277.4
E      C, one delay cell before each partition's clock pin     4,222   -20.4   +6.4    47.3   5,321.4
F      C, two delay cells                                      4,350   +28.9   +7.4    63.0   5,210.2
H      hold repair only where the margin is missed             2,339   +17.8   -3.7    57.6   5,022.4
I      C and H                                                 2,267   +1.5    +2.1    49.2   5,103.2
K      C, hold margin 8 ps                                     5,511   -15.3   +5.8    46.4   5,375.2
L      I, hold margin 12 ps                                    3,640   -5.5    +8.5    52.4   5,234.0
M      L, setup margin 20 ps                                   3,123   +19.5   +6.2    43.1   5,046.2
P      M, setup margin 30 ps, partition pins aligned (first    2,813   +22.2   +8.0    45.4   5,055.1
       version, which overshot two pins by 16 to 23 ps)
R      P with the alignment that keeps a cell only if it       3,250   +27.1   +10.0   39.4   5,068.3
       brings the pin nearer
S      R, setup margin 45 ps                                   2,696   +13.5   +8.4    41.6   5,025.1
T      R, setup margin 60 ps                                   2,703   +32.1   +7.2    42.4   5,011.0
U      R and ``repair_clock_tree -no_timing`` after it         2,613   +28.0   +8.1    45.8   4,991.7
W      T, partitions aimed 6 ps before the top's mean, more    2,669   +43.7   +6.5    36.5   4,986.2
       cell sizes to choose from
X      W aimed 10 ps before                                    2,767   +58.5   +1.1    44.6   5,019.7
Y      W, hold margin 15 ps (eight threads)                    4,141   +34.1   +9.4    36.8   5,123.0
=====  ======================================================  ======  ======  ======  =====  =======

In trial D the partitions' clock-tree-path arcs were lowered by 20 ps in a copy
of their views: the tree builder moved the partition pins by 3 ps only, so a
better view alone would not have aligned them. At the clock tree stage (wires
estimated from the placement) trial C's partition pins were 18.7 ps apart
against 1.1's 36.7, and its worst scaler path read +23.2 ps against +9.2.

What the flow now does (trial W's settings, commit 995aca3):

- the tree is built for balance alone (``-no_timing``);
- each partition's views carry the mean clock latency of its flops
  (``slp_part_CORNER_clock.tcl``), and the clock tree stage puts delay cells
  before each partition's clock pin until its flops' mean at SS stands 6 ps
  before the mean of the top's registers, keeping a cell only if it brings the
  pin nearer;
- the hold repair pads only ends that miss its margin of 12 ps, and the setup
  repair aims 60 ps past the clock, in both the clock tree and the route
  stages.

The sign-off figures of the release are those of the whole runs that follow.
