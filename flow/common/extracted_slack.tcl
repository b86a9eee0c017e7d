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

# WORST SLACK BY CORNER
# Extraction leaves the router's patches out of the database, so this session
# writes no layout.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set out [open $::env(SLACK_OUT) w]
foreach corner {ss ff} {
  foreach {check delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
    if {$path eq ""} { error "no $check path at $corner" }
    set line [format "%s %s %.1f %s" $corner $check [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
    puts "Worst slack: $line"
    puts $out $line
  }
}
close $out
