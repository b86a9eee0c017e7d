# REPAIR ON GLOBAL ROUTES
set setup_margin 60
set hold_margin 10
# Setup slack in ps below which the stage stops before detailed routing
set route_floor -30

# THRESHOLD VOLTAGE
# SLVT share in percent of the logic cells above which cells with setup slack to
# spare take their LVT twin after routing, 0 for none
set slvt_share_aim 0
set vt_recover_margin 40
set vt_recover_batch 100

# SPEED GRADE
# A grade's own settings for this stage follow the base grade's.
if {[info exists ::env(GRADE_SETTINGS)]} {
  source [file join $::env(GRADE_SETTINGS) top_route.tcl]
}
