set design slp_top
set part_master slp_part
set band_height 25.0                   ;# spine band between the rows
set edge_margin 2.0                    ;# die edge to the partitions, north, south, east and west
set die_area_goal 68413.0              ;# um2, from the outline at the partitions' 54% utilization
set channel_limit 12.0
set macro_halo 1.0
set core_margin 0.54
set min_layer M1
set max_layer M7
set side_layers {M4 M6}                ;# pins on the west and east ends of the band
set edge_layers {M5 M7}                ;# pins on the north and south edges
set pin_list doc/pins/slp_top_pins.csv
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
