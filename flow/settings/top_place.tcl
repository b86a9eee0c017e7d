set design slp_top
set min_layer M2
set max_layer M7
set place_density 0.70
set place_pad 1

# SPEED GRADE
# A grade's own settings for this stage follow the base grade's.
if {[info exists ::env(GRADE_SETTINGS)]} {
  source [file join $::env(GRADE_SETTINGS) top_place.tcl]
}
