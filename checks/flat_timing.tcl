# LIBRARIES AND NETLISTS
foreach lib $::env(TIMING_LIBS) { read_liberty $lib }
foreach netlist $::env(TIMING_NETLISTS) { read_verilog $netlist }
link_design slp_top

# CONSTRAINTS
# Read as after the clock tree, so that port budgets count from the mean arrival.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
read_spef $::env(TIMING_TOP_SPEF)
foreach instance $::env(TIMING_PARTITIONS) {
  read_spef -path $instance $::env(TIMING_PART_SPEF)
}

# ANNOTATION
# Drivers of nets that nothing loads are listed by the reader too, and are left out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} { set pins [get_ports -quiet $name] }
  if {[llength $pins] == 0} { puts "UNANNOTATED $name"; incr unannotated; continue }
  set net [get_nets -quiet -of_objects $pins]
  if {[llength $net] == 0} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] > 0} { puts "UNANNOTATED $name"; incr unannotated }
}
puts "ANNOTATION unannotated=$unannotated"

# SLACK
report_wns -digits 3
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 1 -digits 3
report_checks -path_delay min -group_path_count 1 -digits 3
puts "TIMING DONE"
