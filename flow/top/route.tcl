source [file join [file dirname [info script]] .. settings top_route.tcl]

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
# Setup margin, hold margin and -hold_missed_only as in the clock tree stage, for
# the same reasons. The scan inputs, whose paths came out of detailed routing 1.6
# ps short at FF with this margin, get 6 ps more from the layout flow's
# constraints.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -hold_missed_only

# PORT BUFFERS AGAIN
# Setup repair may take out the buffer that the clock tree stage gave a port: at
# the 1.125 GHz grade scan_in[80] came out driving a scan flop straight. Such a
# port gets a buffer again, as in the clock tree stage.
set bare 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set net [get_nets -of_objects $port]
  set direction [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
  set pins [get_pins -quiet -of_objects $net -filter "direction == $direction"]
  if {[llength $pins] == 0} { continue }
  if {[llength $pins] == 1 && [get_property [get_cells -of_objects $pins] is_buffer]} { continue }
  set name port_rebuffer_[incr bare]
  if {$direction eq "input"} {
    insert_buffer -net [get_full_name $net] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name $name -net_name $name
  } else {
    insert_buffer -load_pins [get_full_name $port] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name $name -net_name $name
  }
}
puts "Port buffers added after repair: $bare"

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
# is close enough for the gain that detailed wires usually bring. Only register
# endpoints are judged here. With scan_en and test_mode left free, the layout set
# also times the chain outputs, which leave each partition through a buffer after
# its last flop, and test_mode through the reset gating into the register port's
# outputs, paths that no sign-off mode has.
set worst [get_property [lindex [find_timing_paths -path_delay max -to [all_registers -data_pins]] 0] slack]
if {$worst < $route_floor} {
  puts "Setup slack $worst ps after global route: no detailed route"
  exit 1
}

# ANTENNAS ON GLOBAL ROUTES
repair_antennas -ratio_margin 20

# DETAILED ROUTE
# The first call stops after a few rounds with some hundred markers over the
# partitions. A further call goes on from those wires and brought 423 down to 36,
# so the route is called again while the count falls.
proc route_markers {report} {
  set count 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} { incr count }
  }
  close $file
  return $count
}

set report $::env(REPORTS)/route_drc.rpt
detailed_route -output_drc $report -verbose 1 -droute_time_limit 1800
set markers [route_markers $report]
for {set call 2} {$call <= 4 && $markers > 0} {incr call} {
  detailed_route -output_drc $report -verbose 1 -droute_time_limit 900
  set left [route_markers $report]
  puts "Detailed route call $call: $markers markers before, $left after"
  if {$left >= $markers} { break }
  set markers $left
}
write_db $::env(DB_OUT)
