source [file join [file dirname [info script]] .. settings part_floorplan.tcl]

# LIBRARIES AND DESIGN
foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)
set_thread_count $::env(THREADS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# DIE
# The outline is the released one, whatever the netlist's area, and the starting
# utilization is printed for the floorplan check.
set site [[$db findMaster $tap_cell] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
initialize_floorplan -rows $core_rows -sites $core_sites -core_space $core_margin -site [$site getName]
set core_area [expr {[[$block getCoreArea] area] / double($dbu * $dbu)}]
puts [format "Starting utilization: %.1f um2 of cells and macros in %.1f um2 of core, %.2f%%" \
  $cell_area $core_area [expr {100.0 * $cell_area / $core_area}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
align_tracks
set_routing_layers -signal $min_layer-$max_layer

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
puts [format "Floorplan: cells and macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $die_width $die_height]

# MACROS
# All three stand upright against the north edge of the core. The channel stores sit
# back to back in the middle, each with its pins towards the two lanes that it
# feeds, and the queue holds the west corner with its pins facing east.
set queue {}
set channels {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram7_* $master]} { lappend queue $inst }
  if {[string match fakeregfile_* $master]} { lappend channels $inst }
}
set channels [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $channels]
if {[llength $queue] != 1 || [llength $channels] != 2} {
  error "Expected one queue and two channel macros, found [llength $queue] and [llength $channels]"
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}
proc on_site {x} {
  return [expr {$::core_left + round(($x - $::core_left) / $::site_width) * $::site_width}]
}

# Without -exact the macros snap to the M4 tracks, which every one of their
# pins lies on; an exact place left 491 macro pins without router access.
lassign [macro_size $queue] width height
place_macro -macro_name [$queue getName] -location [list $core_left [expr {$core_top - $height}]] \
  -orientation MY

set middle [on_site [expr {($core_left + $core_right) / 2.0}]]
lassign [macro_size [lindex $channels 0]] width height
place_macro -macro_name [[lindex $channels 0] getName] \
  -location [list [expr {$middle - $width}] [expr {$core_top - $height}]] -orientation R0
lassign [macro_size [lindex $channels 1]] width height
place_macro -macro_name [[lindex $channels 1] getName] \
  -location [list $middle [expr {$core_top - $height}]] -orientation MY

foreach inst [concat $queue $channels] {
  $inst setPlacementStatus FIRM
  puts "Macro [$inst getName] at [$inst getLocation] [$inst getOrient]"
}

# PINS
# Every pin is on the south edge, the one that faces the spine, where the released
# pin list has it (floorplan notes, Pins).
source [file join [file dirname [info script]] .. common released_pins.tcl]
place_released_pins $pin_list

# M6 KEEP-OUT
# The top runs its spine on M6 over the third of the height next to the pin edge,
# so this block keeps its own M6 wires and straps out of that band.
set m6 [[$db getTech] findLayer M6]
set band_top [expr {[$die yMin] + round([$die dy] * $reserved_share)}]
odb::dbObstruction_create $block $m6 [$die xMin] [$die yMin] [$die xMax] $band_top
puts [format "M6 kept free up to y = %.3f um" [expr {$band_top / double($dbu)}]]

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
write_db $::env(DB_OUT)
write_def [file rootname $::env(DB_OUT)].def
