source [file join [file dirname [info script]] .. settings part_route.tcl]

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

# LAYERS
# M2 loses most to pin access on the cells and M6 is held back over the pin-edge
# third, so both get a larger cut than the layers between.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3-M5 0.25
set_global_routing_layer_adjustment M6 0.3

# PIN EDGE
# Below 0.3 um every track of the pin layers but the pins' own is blocked after
# global routing, so the pin nets turn on M2 and M4 in the strip along the pin
# edge. The global route keeps less of those layers there for other nets.
set die_width [expr {[[[ord::get_db_block] getDieArea] dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set_global_routing_region_adjustment [list 0 0 $die_width 0.57] -layer M2 -adjustment 0.7
set_global_routing_region_adjustment [list 0 0 $die_width 0.57] -layer M4 -adjustment 0.7

# GLOBAL ROUTE
# An overflow stops the stage here, before any repair is spent on a route that
# cannot be built.
global_route -congestion_report_file $::env(REPORTS)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min

# REPAIR ON GLOBAL ROUTES
# Sign-off reads hold 1.4 to 2.4 ps worse than these estimates, and setup moves by
# some 8 ps between layouts of the same netlist. A hold margin of 6 ps left +3.6 ps
# at sign-off on a scan input and +4.6 ps between registers, and a setup margin of
# 5 ps +25.6 ps once the chains changed (runs/hold_1.rst).
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_clock_skew
report_wns
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $::env(DB_GLOBAL)

# Detailed routing takes most of the run, so it starts only on a route whose setup
# is close enough for the gain that detailed wires usually bring.
set worst [sta::worst_slack -max]
if {$worst < $route_floor} {
  puts "Setup slack $worst ps after global route: no detailed route"
  exit 1
}

# ANTENNAS ON GLOBAL ROUTES
repair_antennas -ratio_margin 20

# PIN ACCESS
# The top's wires end on the pins of the spine edge. Every track of the pin layers
# but the pins' own is blocked up to 0.3 um from the edge, so that each pin net
# leaves along its own track and no other wire of this block ends beside a pin.
# They are made only after global routing, which counts a blocked track as lost
# over its whole gcell and then overflows along the edge. They stay in the
# database for later routes and are dropped before the abstract is written.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set keepout_top [expr {[$die yMin] + round(0.3 * $dbu)}]
set pin_tracks {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} { continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set pin_tracks [[$box getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2}] 1
    }
  }
}
foreach layer_name [dict keys $pin_tracks] {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set half_width [expr {[$layer getWidth] / 2}]
  set blocked 0
  foreach x [[$block findTrackGrid $layer] getGridX] {
    if {[dict exists $pin_tracks $layer_name $x] || $x - $half_width < [$die xMin]
        || $x + $half_width > [$die xMax]} {
      continue
    }
    odb::dbObstruction_create $block $layer [expr {$x - $half_width}] [$die yMin] \
      [expr {$x + $half_width}] $keepout_top
    incr blocked
  }
  puts [format "%s: %d pin tracks, %d tracks blocked up to y = %.3f um" $layer_name \
    [dict size [dict get $pin_tracks $layer_name]] $blocked [expr {$keepout_top / double($dbu)}]]
}

# DETAILED ROUTE
# Shorts that the router leaves between pin nets are knots of a few nets: their
# wires are taken off and the nets routed again, while that clears markers.
# With reroute_reach set, the nets of the block's pins within that many um of a
# marker are taken off too, since a knot at the pin edge is often held by the pin
# nets beside it.
proc marker_nets {report} {
  global reroute_reach
  set nets {}
  set boxes {}
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] { dict set nets $name 1 }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line match x1 y1 x2 y2]} {
      lappend boxes [list $x1 $y1 $x2 $y2]
    }
  }
  close $stream
  if {$reroute_reach > 0 && [llength $boxes]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} { continue }
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
          set py [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
          foreach marker $boxes {
            lassign $marker x1 y1 x2 y2
            if {$px > $x1 - $reroute_reach && $px < $x2 + $reroute_reach
                && $py > $y1 - $reroute_reach && $py < $y2 + $reroute_reach} {
              dict set nets [[$bterm getNet] getName] 1
            }
          }
        }
      }
    }
  }
  return [dict keys $nets]
}
set report $::env(REPORTS)/route_drc.rpt
set reroute_rounds 3
set route_options {}
if {$route_time_limit > 0} { lappend route_options -droute_time_limit $route_time_limit }
detailed_route -output_drc $report -verbose 1 {*}$route_options
set nets [marker_nets $report]
for {set round 1} {$round <= $reroute_rounds && [llength $nets]} {incr round} {
  puts "Reroute round $round: [llength $nets] nets in markers: $nets"
  global_route -start_incremental
  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $report -verbose 1 {*}$route_options
  set left [marker_nets $report]
  if {[llength $left] >= [llength $nets]} { set nets $left; break }
  set nets $left
}

# A route that the rounds leave with markers goes on from its wires in further
# calls (route_extra_calls), which close a knot that rerouting its nets alone did not.
for {set call 1} {$call <= $route_extra_calls && [llength $nets]} {incr call} {
  puts "Further call $call: [llength $nets] nets in markers: $nets"
  detailed_route -output_drc $report -verbose 1 {*}$route_options
  set nets [marker_nets $report]
}
write_db $::env(DB_OUT)
