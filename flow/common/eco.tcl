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
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}

# SIGN-OFF PARASITICS
read_spef -corner ss $::env(SPEF_SS)
read_spef -corner ff $::env(SPEF_FF)
report_wns
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# STARTING POINT
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} { set pins_before([$net getName]) [net_pins $net] }
}

# REPAIR
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 6

# Only new and resized cells may move: the rest are locked while they are legalized.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || [lindex $before($name) 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
puts "ECO cells new or resized: [llength $changed]"

# TOUCHED NETS
# Wires are taken off only where a pin changed or moved, so that the router keeps
# the rest of the block as it was signed off.
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} { continue }
  if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO nets rerouted: [dict size $touched]"
global_route -end_incremental

# DETAILED ROUTE
# A routed block can stop the router with DRT-1231 on a pin beside the new cells
# whose net was never touched. The wires of the new cells' neighbours are then taken
# off too and the route is run again.
if {[catch {detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt -verbose 1} message]} {
  puts "Detailed route stopped: $message"
  set neighbours 0
  foreach inst $changed {
    set box [$inst getBBox]
    set xl [expr {[$box xMin] - 1000}]
    set yl [expr {[$box yMin] - 1000}]
    set xh [expr {[$box xMax] + 1000}]
    set yh [expr {[$box yMax] + 1000}]
    foreach other [$block getInsts] {
      set near [$other getBBox]
      if {[$near xMax] < $xl || [$near xMin] > $xh || [$near yMax] < $yl || [$near yMin] > $yh} { continue }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} { continue }
        odb::dbWire_destroy [$net getWire]
        incr neighbours
      }
    }
  }
  puts "Neighbour nets rerouted: $neighbours"
  detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt -verbose 1
}

# FILL
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
drt::check_drc -output_file $::env(REPORTS)/eco_final_drc.rpt

# OUTPUTS
write_db $::env(RESULTS)/eco.odb
write_def $::env(RESULTS)/eco.def
write_verilog -remove_cells $fillers $::env(RESULTS)/eco.v

# TIMING AFTER THE ECO
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_wns
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
