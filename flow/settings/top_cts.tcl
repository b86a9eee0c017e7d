# REPAIR AFTER THE TREE
set setup_margin 60
set hold_margin 10

# SPEED GRADE
# A grade's own settings for this stage follow the base grade's.
if {[info exists ::env(GRADE_SETTINGS)]} {
  source [file join $::env(GRADE_SETTINGS) top_cts.tcl]
}
