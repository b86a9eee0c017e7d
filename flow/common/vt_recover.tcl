source [file join [file dirname [info script]] .. settings $::env(LEVEL)_route.tcl]

# Where setup repair left the level's SLVT share above slvt_share_aim, SLVT cells
# on the paths with the most setup slack take their LVT twin of the same size and
# pins, as long as the worst setup slack stays above vt_recover_margin. The wires
# stay as routed.
if {$slvt_share_aim == 0} {
  puts "SLVT share aim not set: no cell swapped"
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
set block [ord::get_db_block]
set db [ord::get_db]

# SWAP LIST
# Each session reads the database afresh, because extraction leaves the router's
# patches out of it.
if {$::env(VT_STEP) eq "find"} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set total 0
  set slvt 0
  set candidates {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(L|SL|R)$} $name match flavour]} { continue }
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $name]} { continue }
    incr total
    if {$flavour ne "SL"} { continue }
    incr slvt
    set twin [$db findMaster [regsub {_SL$} $name {_L}]]
    if {$twin eq "NULL" || [$twin getWidth] != [[$inst getMaster] getWidth]} { continue }
    set slack inf
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      set value [get_property $pin slack_max]
      if {[string is double -strict $value] && $value < $slack} { set slack $value }
    }
    if {$slack eq "inf"} { continue }
    lappend candidates [list $slack [$inst getName] $twin]
  }
  set need [expr {int(ceil($slvt - $slvt_share_aim / 100.0 * $total))}]
  puts [format "SLVT %d of %d logic cells (%.2f%%), %d to swap for %.1f%%" $slvt $total \
    [expr {100.0 * $slvt / $total}] $need $slvt_share_aim]
  set swapped {}
  set candidates [lsort -real -decreasing -index 0 $candidates]
  for {set start 0} {[llength $swapped] < $need && $start < [llength $candidates]} {incr start $vt_recover_batch} {
    set batch [lrange $candidates $start [expr {$start + $vt_recover_batch - 1}]]
    set undo {}
    foreach entry $batch {
      lassign $entry slack name twin
      set inst [$block findInst $name]
      lappend undo [list $inst [$inst getMaster]]
      $inst swapMaster $twin
    }
    set worst [sta::worst_slack -max]
    if {$worst < $vt_recover_margin} {
      foreach entry $undo { lassign $entry inst master; $inst swapMaster $master }
      puts [format "batch from %d took setup to %.1f ps, under %.1f: taken back, stop" $start $worst $vt_recover_margin]
      break
    }
    foreach entry $batch { lappend swapped [lindex $entry 1] }
  }
  set stream [open $::env(SWAP_LIST) w]
  foreach name $swapped { puts $stream $name }
  close $stream
  puts [format "Swapped to LVT: %d; SLVT share %.2f%%; worst setup %.1f ps, hold %.1f ps" [llength $swapped] \
    [expr {100.0 * ($slvt - [llength $swapped]) / $total}] [sta::worst_slack -max] [sta::worst_slack -min]]
  exit 0
}

# SWAP
set stream [open $::env(SWAP_LIST)]
set names [split [string trim [read $stream]] \n]
close $stream
if {![llength $names] || [lindex $names 0] eq ""} {
  puts "No cell swapped: the final views stand"
  exit 0
}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  $inst swapMaster [$db findMaster [regsub {_SL$} [[$inst getMaster] getName] {_L}]]
}
puts "Swapped to LVT: [llength $names]"
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
write_db $::env(RESULTS)/final.odb
write_def $::env(RESULTS)/final.def
write_verilog -remove_cells $fillers $::env(RESULTS)/final.v
