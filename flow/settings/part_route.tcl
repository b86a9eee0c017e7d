# REPAIR ON GLOBAL ROUTES
set setup_margin 15
set hold_margin 8
# Setup slack in ps below which the stage stops before detailed routing
set route_floor -30

# DETAILED ROUTE
# Seconds after which the router leaves its last markers to the reroute rounds, 0
# for no limit
set route_time_limit 0
# Further router calls on the markers that the reroute rounds leave
set route_extra_calls 0
# Reach in um around a marker within which the pin nets are rerouted too, 0 for
# the marker's own nets
set reroute_reach 0

# CLOCK SLEW
# Clock pin slew in ps at TT above which a leaf buffer takes its SLVT twin after
# routing, 0 for none
set clock_slew_aim 0

# SPEED GRADE
# A grade's own settings for this stage follow the base grade's.
if {[info exists ::env(GRADE_SETTINGS)]} {
  source [file join $::env(GRADE_SETTINGS) part_route.tcl]
}
