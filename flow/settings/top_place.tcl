set design slp_top
set min_layer M2
set max_layer M7
set place_density 0.70
set place_pad 1
