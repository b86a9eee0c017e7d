# REPAIR AFTER THE TREE
# Hold inside the block reads 4 to 6 ps worse in flat timing than alone, so the
# block keeps 6 ps in hand.
set setup_margin 15
set hold_margin 6
set hold_buffer_percent 35

# MACRO CLOCKS
set macro_clock_buffer 0
set macro_leaf_buffer {}

# SPEED GRADE
# A grade's own settings for this stage follow the base grade's.
if {[info exists ::env(GRADE_SETTINGS)]} {
  source [file join $::env(GRADE_SETTINGS) part_cts.tcl]
}
