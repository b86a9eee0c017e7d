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

# FILL
# Plain fillers only, since decap cells placed after routing can break spacing to the
# wires already on M1. Each gap takes the threshold flavour of its neighbours.
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# ANTENNAS
set antennas [check_antennas -report_file $::env(REPORTS)/antenna.rpt]
if {$antennas > 0} {
  repair_antennas -ratio_margin 20
  detailed_route -output_drc $::env(REPORTS)/antenna_drc.rpt -verbose 1
  global_connect
  set antennas [check_antennas -report_file $::env(REPORTS)/antenna.rpt]
}
puts "Antenna violations left: $antennas"

# CHECKS
drt::check_drc -output_file $::env(REPORTS)/final_drc.rpt
report_design_area

# OUTPUTS
# Extraction leaves the router's patches out of the database, so every view of the
# layout is written before it.
write_db $::env(RESULTS)/final.odb
write_def $::env(RESULTS)/final.def
write_verilog -remove_cells $fillers $::env(RESULTS)/final.v

# FINAL TIMING
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_clock_skew
report_wns
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
