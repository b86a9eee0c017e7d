top_eco_1: timing ECO on the routed top of top_signoff_5
========================================================

``make eco-top`` on top_route_7 with the sign-off parasitics of top_signoff_5
(repair of design, setup with 5 ps and hold with 6 ps of margin, incremental
global and detailed routing), in 37 s on 6 threads; the router ended with 0
markers and the check with 1 (the abstract marker inside u_part2). A run of
the sign-off slack and electrical checks alone on its DEF:

=======================  ================  ================
figure                   top_signoff_5     top_eco_1
=======================  ================  ================
setup, func SS           -36.2 ps          -26.6 ps
failing endpoints        68                68
TNS                      -1,169 ps         -718 ps
output setup, func SS    met               -5.0 ps (rst_n to m_axis_tvalid)
electrical               pass              pass
=======================  ================  ================

The repair works on the layout set, whose worst path is scan_en into the
partitions (-140 ps), so it spent little on the scaler, and its buffers on the
reset's port gating opened a new output miss. The ECO was not taken into a
whole run; top_signoff_5 stands.
