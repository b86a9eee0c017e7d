part_route_4: partition with the denser M5 grid
================================================

What changed: the partition's M5 straps went from 0.12 um every 5.4 um to
0.312 um every 2.7 um (``flow/settings/part_pdn.tcl``). In part_signoff_2 the
static drop was 1.68% on VDD against the partition's 0.6% share, worst in the
reserved pin-edge third, where the M6 straps stop and M5 alone carries the
current up to 28 um to the nearest M6 strap (sign-off's voltage file: rows below
y = 28 um dropped 4 to 11.8 mV, rows above at most 2 mV).

How the figure was chosen: a scratch session rebuilt only the grid on the
routed part_signoff_2 database and ran the router's own drop analysis with its
default activity (relative figures only, the same run's old grid read 3.90%):

=======================  ==========  ===============================
M5 straps                drop        scaled to sign-off's 1.68% base
=======================  ==========  ===============================
0.12 um every 5.4 um     3.90%       1.68%
0.216 um every 2.7 um    1.30%       0.56%
0.312 um every 2.7 um    0.95%       0.41%
0.216 um every 1.8 um    0.79%       0.34%
=======================  ==========  ===============================

0.312 um every 2.7 um was taken: a margin of about a third under 0.6%, with via
stacks every 1.35 um rather than every 0.9 um.

Result (make route-part and handoff at 8 threads, from the committed scripts):
placement in under a minute, routed with 0 violations after the router's
passes, 0 antenna violations, check_drc 0, setup met and hold +2.8 ps at the
finish stage, cell area 4,401 um2 (68% of the core).

Sign-off drop: ``signoff run ... --only ir`` on this layout (a configuration
that differs from signoff/slp_part.toml only in its [files] paths) passed its 2
items: 0.49% on VDD (3.41 mV) and 0.46% on VSS (3.24 mV), against 0.6%, in 529 s.
No whole sign-off run has been made on this layout yet.
