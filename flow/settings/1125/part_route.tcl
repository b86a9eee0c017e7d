# CLOCK SLEW
# In the grade's denser placement the leaf that takes u_chan0's clock pins spans
# 22 um, and its far register read 61.2 ps of clock slew at TT against the limit of
# 60 (part_1125_signoff_1). A leaf buffer of the SLVT flavour, same size and pins,
# drives it 3 to 4 ps faster, and the routed wires stay. Two other ways to the
# same end (macro clock pins behind their own buffer, and a BUFx16f on such leaves)
# changed the placement and left pin-edge shorts that the router did not close.
set clock_slew_aim 57
