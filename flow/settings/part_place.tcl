set design slp_part
set min_layer M2
set max_layer M6
set place_density 0.66
set place_pad 1
