source [file join [file dirname [info script]] .. settings part_place.tcl]

# LIBRARIES AND DESIGN
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(DB_IN)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(THREADS)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $min_layer-$max_layer

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose
optimize_mirroring

# REPORTS
set reports $::env(REPORTS)
estimate_parasitics -placement
report_design_area
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} \
  -format full_clock_expanded > $reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_limits.rpt
report_tns > $reports/3_place_summary.rpt
report_wns >> $reports/3_place_summary.rpt
report_worst_slack -max >> $reports/3_place_summary.rpt
report_worst_slack -min >> $reports/3_place_summary.rpt
report_design_area >> $reports/3_place_summary.rpt

write_db $::env(DB_OUT)
write_def [file rootname $::env(DB_OUT)].def

# CONGESTION
# A trial route on a copy shows whether the placement leaves room for the wires. It
# changes nothing in the database written above.
check_routability -allow_congestion -report_file $reports/3_place_congestion.rpt
