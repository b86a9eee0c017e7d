# GLOBAL PLACEMENT
# The grade's netlist fills 66.7% of the free area (3,542 um2 of cells), above the
# base grade's density of 0.66.
set place_density 0.70
