source [file join [file dirname [info script]] .. settings top_place.tcl]

# LIBRARIES AND DESIGN
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(DB_IN)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(THREADS)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $min_layer-$max_layer

# GLOBAL PLACEMENT
# One site of padding on each side leaves the legalizer room for the lockup latches
# and the buffers that repair adds later.
global_placement -timing_driven -density $place_density -pad_left $place_pad -pad_right $place_pad

estimate_parasitics -placement
report_design_area
report_wns
report_tns

write_db $::env(DB_OUT)
