# One corner per session: with several corners loaded, every timing model takes the
# slow clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set design $::env(DESIGN_NAME)

# LIBRARIES AND DESIGN
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(DB_IN)

# The SDC used here has no set_driving_cell. The model would otherwise count the
# driver of the clock port into every arc, some 25 ps that the top's own tree
# already pays for.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEWS)/${design}_$corner.spef
read_spef $::env(VIEWS)/${design}_$corner.spef

# TIMING VIEW
report_wns
report_worst_slack -min
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEWS)/${design}_$corner.lib

# CLOCK LATENCY
# The model's clock-tree-path arcs give only the earliest and the latest clock pin,
# macros included. The top's tree plan aligns this block's flops with its own
# registers, so the mean latency of the flops, early and late, goes beside the model
# as a Tcl file that the top's clock tree stage reads.
set early {}
set late {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} { continue }
  set min [get_property $pin arrival_min_rise]
  set max [get_property $pin arrival_max_rise]
  if {![string is double -strict $min] || [string match *inf* $min$max]} {
    error "clock pin [get_full_name $pin] has no arrival"
  }
  lappend early $min
  lappend late $max
}
if {![llength $early]} { error "no flop clock pins found for the latency file" }
proc mean {values} { return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] }
set stream [open $::env(VIEWS)/${design}_${corner}_clock.tcl w]
puts $stream "# Clock latency of ${design}'s [llength $early] flops at $corner, in ps from its clock port,"
puts $stream "# written by flow/common/views.tcl from the routed block with its extracted parasitics."
puts $stream [format "set block_clock(%s,%s) {flops %d early_min %.2f early_mean %.2f late_mean %.2f late_max %.2f}" \
  $design $corner [llength $early] [tcl::mathfunc::min {*}$early] [mean $early] [mean $late] [tcl::mathfunc::max {*}$late]]
close $stream

# ABSTRACT
# Obstructions only keep the block's own router out, such as the partition's M6
# band and the pin layers' keep-out along the pin edge. Written into the abstract
# they would close that band to the top's spine and the tracks beside the pins, so
# they are dropped in this session before the abstract is written.
# Grown and merged shapes close the gaps between the pins on the spine edge, where
# the top then left 523 markers, so shapes near the edges stay as drawn. Inside, M1
# to M5 are closed, which the top never uses there; every M6 shape as drawn takes
# their place later, so that the band stays open.
if {$::env(WRITE_LEF)} {
  foreach obstruction [[ord::get_db_block] getObstructions] { odb::dbObstruction_destroy $obstruction }
  write_abstract_lef -bloat_factor 0 $::env(VIEWS)/${design}_exact.lef
  write_abstract_lef -bloat_factor 0 -edge_detail 1.0 $::env(VIEWS)/${design}_edges.lef
}
