# MACRO CLOCKS
# At the grade's density the leaf that takes u_chan0's clock pins spans 22 um, and
# its far register read 61.2 ps of clock slew at TT against the limit of 60.
set macro_clock_buffer 1
