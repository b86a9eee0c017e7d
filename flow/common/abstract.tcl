# One corner per session: with several corners loaded, every timing model takes the
# slow clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set design $::env(DESIGN_NAME)
set views $::env(VIEWS)

# LIBRARIES AND DESIGN
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(DB_IN)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(THREADS)

# TIMING VIEW
# Wires are estimated from the placement and the clock is ideal, so these views
# stand in until the routed block's views replace them.
estimate_parasitics -placement
report_wns
report_worst_slack -min
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# ABSTRACT
# The M6 keep-out over the pin-edge third is for this block's own router only. It is
# dropped in this session, so that the abstract leaves M6 open there for the top's
# spine.
if {$::env(WRITE_LEF)} {
  set block [ord::get_db_block]
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef $views/$design.lef
}
