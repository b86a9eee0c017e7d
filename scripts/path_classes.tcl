# Worst setup slack and endpoint counts by path class on a placed or routed level.
# Classes are given as CLASSES="name start_pattern end_pattern ..." in order, and a
# path takes the first class whose patterns both match its start and end names (a
# pattern of * matches anything).

# LIBRARIES AND DESIGN
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(DB_IN)
if {$::env(CLOCKS_BUILT)} { set ::clock_tree_built 1 }
read_sdc $::env(SDC_FILE)
if {$::env(CLOCKS_BUILT)} { set_propagated_clock [all_clocks] }
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(THREADS)
if {$::env(PARASITICS) eq "global"} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# ENDPOINTS
set classes $::env(CLASSES)
if {[llength $classes] % 3 != 0 || ![llength $classes]} { error "CLASSES needs name, start and end patterns" }
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max $::env(SLACK_MAX)]
set worst_setup [sta::worst_slack -max]
if {![string is double -strict $worst_setup] || abs($worst_setup) > 1e6} { error "no timed setup path" }
foreach {name start end} $classes { set worst($name) {}; set count($name) 0; set failing($name) 0 }
set worst(other) {}; set count(other) 0; set failing(other) 0
foreach path $paths {
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set class other
  foreach {name start end} $classes {
    if {[string match $start $from] && [string match $end $to]} { set class $name; break }
  }
  incr count($class)
  if {$slack < 0} { incr failing($class) }
  if {$worst($class) eq "" || $slack < [lindex $worst($class) 0]} { set worst($class) [list $slack $from $to] }
}

# REPORT
set stream [open $::env(REPORT) w]
puts $stream [format "%-14s %9s %9s %9s  %s" class worst_ps ends failing "worst path"]
set names {}
foreach {name start end} $classes { if {$name ni $names} { lappend names $name } }
foreach name [concat $names other] {
  if {$worst($name) eq ""} {
    puts $stream [format "%-14s %9s %9d %9d" $name - 0 0]
    continue
  }
  lassign $worst($name) slack from to
  puts $stream [format "%-14s %9.1f %9d %9d  %s -> %s" $name $slack $count($name) $failing($name) $from $to]
}
puts $stream [format "worst setup slack %.1f ps; ends: endpoints whose worst path has under %s ps of setup slack; failing: under 0" $worst_setup $::env(SLACK_MAX)]
close $stream
puts "path classes written to $::env(REPORT)"
