# REPAIR ON GLOBAL ROUTES
set setup_margin 15
set hold_margin 8
# Setup slack in ps below which the stage stops before detailed routing
set route_floor -30

# SPEED GRADE
# A grade's own settings for this stage follow the base grade's.
if {[info exists ::env(GRADE_SETTINGS)]} {
  source [file join $::env(GRADE_SETTINGS) part_route.tcl]
}
