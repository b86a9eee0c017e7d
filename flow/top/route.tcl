# LIBRARIES AND DESIGN
define_corners ss ff
foreach lib $::env(LIBS_SS) { read_liberty -corner ss $lib }
foreach lib $::env(LIBS_FF) { read_liberty -corner ff $lib }
read_db $::env(DB_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(THREADS)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}

# LAYERS
# Over the partitions the top has only M7 and the reserved thirds of M6, so the
# band and the channels carry everything else. The stock cut of a quarter left
# 12,000 tracks of overflow there; with these the route fits and the detailed
# router still closes.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3-M7 0.15

# GLOBAL ROUTE
# An overflow stops the stage here, before any repair is spent on a route that
# cannot be built.
global_route -congestion_report_file $::env(REPORTS)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 4
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_clock_skew
report_wns
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $::env(DB_GLOBAL)

# Detailed routing takes most of the run, so it starts only on a route whose setup
# is close enough for the gain that detailed wires usually bring. The chain outputs
# leave the partitions' exit latches on the falling edge against the layout set's
# 200 ps budget, which the shift mode does not have, so they do not hold the route.
set ends [all_registers -data_pins]
foreach port [all_outputs] {
  if {![string match scan_out* [get_full_name $port]]} { lappend ends $port }
}
set worst [get_property [lindex [find_timing_paths -path_delay max -to $ends] 0] slack]
if {$worst < -30} {
  puts "Setup slack $worst ps after global route: no detailed route"
  exit 1
}

# ANTENNAS ON GLOBAL ROUTES
repair_antennas -ratio_margin 20

# DETAILED ROUTE
# Left alone the router gives up after a few rounds with some hundred markers over
# the partitions, and a time limit lets it restart while the count still falls.
detailed_route -output_drc $::env(REPORTS)/route_drc.rpt -verbose 1 -droute_time_limit 1800
write_db $::env(DB_OUT)
