source [file join [file dirname [info script]] .. settings $::env(LEVEL)_route.tcl]

# A leaf buffer whose farthest clock pin comes within reach of the slew limit at TT,
# as extracted, takes the SLVT cell of the same size and pins. The wires stay as
# routed, so the swap is made on the final database after routing.
if {$clock_slew_aim == 0} {
  puts "Clock slew aim not set: no leaf buffer swapped"
  exit 0
}

# LIBRARIES AND DESIGN
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(DB_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(THREADS)

# LEAVES OVER THE AIM
# Each session reads the database afresh, because extraction leaves the router's
# patches out of it.
set block [ord::get_db_block]
if {$::env(CLOCK_SLEW_STEP) eq "find"} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set leaves {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $clock_slew_aim} { continue }
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    dict set leaves [get_full_name $driver] [format %.1f $slew]
  }
  set stream [open $::env(SWAP_LIST) w]
  dict for {name slew} $leaves {
    puts $stream "$name $slew"
    puts "$name: clock pin slew $slew ps at TT over the aim of $clock_slew_aim ps"
  }
  close $stream
  puts "Leaf buffers over the aim: [dict size $leaves]"
  exit 0
}

# SWAP
set stream [open $::env(SWAP_LIST)]
set lines [split [string trim [read $stream]] \n]
close $stream
if {![llength $lines] || [lindex $lines 0] eq ""} {
  puts "No leaf buffer over the aim: the final views stand"
  exit 0
}
foreach line $lines {
  lassign $line name slew
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set twin [regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_SL}]
  set target [[ord::get_db] findMaster $twin]
  if {$target eq "NULL" || $twin eq [$master getName]} { error "$name: no SLVT twin of [$master getName]" }
  if {[$target getWidth] != [$master getWidth]} { error "$name: $twin is not the size of [$master getName]" }
  $inst swapMaster $target
  puts "$name: [$master getName] -> $twin ($slew ps)"
}
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
write_db $::env(RESULTS)/final.odb
write_def $::env(RESULTS)/final.def
write_verilog -remove_cells $fillers $::env(RESULTS)/final.v
