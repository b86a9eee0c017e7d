top_signoff_12: the top with the synchronizer's kit cell
========================================================

In the build folder of top_signoff_11, after commit 2bc597e (the reset
synchronizer's multiplexer as a kit cell, and 80 ps of synthesis uncertainty for
the top), the top was synthesized and laid out again with ``make THREADS=7
synth-top place-top route-top gds-top handoff`` and signed off with ``make
THREADS=7 SIGNOFF_FLAGS=--record signoff-top``. The partition's files were those
of part_signoff_10. The top's final DEF equals that of the trial at the same
settings bit for bit. The run is SIGNOFF PASS, 28 checks passed, and its console
output is in ``runs/excerpts/top_signoff_12.txt``.

==================================  ==============  ==============  ==============
figure                              1.2             top_signoff_11  top_signoff_12
==================================  ==============  ==============  ==============
verdict                             PASS            FAIL            PASS
synthesized cells, own logic        13,912          13,450          14,375
setup, all modes and corners        +51.4 ps        +17.7 ps        +11.1 ps
hold at FF, at SS                   +7.0, +21.2 ps  +2.3, +13.1 ps  +10.3, +31.1 ps
hold buffers                        2,669           5,737           4,510
cell area                           4,986.2 um2     5,280.2 um2     5,239.5 um2
power                               244.16 mW       243.99 mW       243.87 mW
static drop                         1.47%           1.47%           1.47%
clock skew (sign-off's figure)      45.5 ps         52.6 ps         51.8 ps
port skew                           9.3 ps          26.2 ps         16.9 ps
==================================  ==============  ==============  ==============

The crossing check passes (14 of 14 items): with the kit cell a low test_mode
closes the raw reset's arm. The worst setup path is again in the scaler's product
sums. Setup, hold buffers and cell area miss 1.2's figures and are listed in
``tb/pending``.
