set design slp_part
set core_rows 285                      ;# the outline of release 1.0, 54% starting utilization then
set core_sites 1556
set pin_list doc/pins/slp_part_pins.csv
set core_margin 0.54                   ;# two rows, ten sites
set macro_halo 2.0
set pin_layers {M3 M5}
set pin_edge bottom
set reserved_share [expr {1.0 / 3.0}]  ;# of the height, next to the pin edge, free of own M6
set min_layer M1
set max_layer M6
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
