source [file join [file dirname [info script]] .. settings top_floorplan.tcl]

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
proc dbu {microns} { return [expr {round($microns * $::dbu)}] }

# DIE
# Two rows of four partitions with the spine band between them, in a 2:1 rectangle.
# The height follows from the partitions and the band; what the width leaves over
# the four partitions goes to the three channels of each row.
set part [$db findMaster $part_master]
set part_width [expr {[$part getWidth] / double($dbu)}]
set part_height [expr {[$part getHeight] / double($dbu)}]
set site [[$db findMaster $tap_cell] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

set height [expr {2 * $part_height + $band_height + 2 * $edge_margin}]
set rows [expr {round(($height - 2 * $core_margin) / $row_height)}]
set height [expr {$rows * $row_height + 2 * $core_margin}]
# The width is twice the height in whole sites, but no wider than the die-area
# goal allows, which twice the height overshoots by 0.005 um2.
set sites [expr {round((2 * $height - 2 * $core_margin) / $site_width)}]
set widest [expr {int(floor(($die_area_goal / $height - 2 * $core_margin) / $site_width))}]
if {$sites > $widest} { set sites $widest }
initialize_floorplan -rows $rows -sites $sites -core_space $core_margin -site [$site getName]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
align_tracks
set_routing_layers -signal $min_layer-$max_layer

set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set channel [expr {($width - 2 * $edge_margin - 4 * $part_width) / 3.0}]
if {$channel < 2 * $macro_halo || $channel > $channel_limit} {
  error [format "Channels of %.2f um, against %.1f um at most" $channel $channel_limit]
}
puts [format "Floorplan: die %.2f x %.2f um, partitions %.2f x %.2f um, channels %.2f um" \
  $width $height $part_width $part_height $channel]

# PARTITIONS
# u_part0 to u_part3 run west to east along the north edge in R0, u_part4 to u_part7
# along the south edge in MX, both with their pin edges on the band. Each origin
# lies on a common multiple of the M3 and M5 pitches and the site, so that the
# partitions' pins sit on the top's tracks.
set grid 0.432
set parts {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $part} { lappend parts $inst }
}
set parts [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $parts]
if {[llength $parts] != 8} { error "Expected eight partitions, found [llength $parts]" }

set columns {}
foreach inst $parts {
  if {![regexp {([0-9]+)$} [$inst getName] -> index]} { error "Partition [$inst getName] has no index" }
  set column [expr {$index % 4}]
  set x [expr {$grid * round(($edge_margin + $column * ($part_width + $channel)) / $grid)}]
  if {$index < 4} {
    set y [expr {$row_height * floor(($height - $edge_margin - $part_height) / $row_height)}]
    set orient R0
  } else {
    set y [expr {$row_height * ceil($edge_margin / $row_height)}]
    set orient MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  dict set columns $index [list $x [expr {$x + $part_width}] $y [expr {$y + $part_height}]]
  puts "Partition [$inst getName] at [$inst getLocation] [$inst getOrient]"
}

set band_bottom [lindex [dict get $columns 4] 3]
set band_top [lindex [dict get $columns 0] 2]
puts [format "Spine band from y = %.2f to %.2f um" $band_bottom $band_top]

# CHANNELS AND EDGES
# Only routes and their repeaters belong in the channels and in the strips along the
# north and south edges, so soft blockages keep the global placer's logic out of
# them and in the band.
proc soft_blockage {x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create $::block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  $blockage setSoft
}
for {set column 0} {$column < 3} {incr column} {
  foreach {row bottom top} [list 0 $band_top $height 4 0 $band_bottom] {
    set left [lindex [dict get $columns [expr {$row + $column}]] 1]
    set right [lindex [dict get $columns [expr {$row + $column + 1}]] 0]
    soft_blockage $left $bottom $right $top
  }
}
soft_blockage 0 $band_top $edge_margin $height
soft_blockage [expr {$width - $edge_margin}] $band_top $width $height
soft_blockage 0 0 $edge_margin $band_bottom
soft_blockage [expr {$width - $edge_margin}] 0 $width $band_bottom

# PINS
# The symbol stream, clock and reset enter at the west end of the band, the output
# stream leaves at the east end, and the register port, TAP and test controls sit
# on the south edge at the mouth of the channel between u_part5 and u_part6, which
# halves scan_en's way to the farthest partition. Each partition's scan pins are
# on the die edge above or below it. The pins stand where the released pin list has
# them (floorplan notes, Pins).
source [file join [file dirname [info script]] .. common released_pins.tcl]
place_released_pins $pin_list

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# The rows along the west and east edges beside the partitions are twelve sites
# long, too short for a spare cluster with its flop. They go, with their end caps,
# so that no cell is placed out of reach of a whole cluster.
set dropped {}
foreach row [$::block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= [dbu $edge_margin] || [$box xMin] >= [dbu [expr {$width - $edge_margin}]]} {
    lappend dropped [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbRow_destroy $row
  }
}
foreach inst [$::block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} { continue }
  set cell [$inst getBBox]
  foreach box $dropped {
    lassign $box xl yl xh yh
    if {[$cell xMin] >= $xl && [$cell xMax] <= $xh && [$cell yMin] >= $yl && [$cell yMax] <= $yh} {
      odb::dbInst_destroy $inst
      break
    }
  }
}
puts "Edge rows removed: [llength $dropped]"

report_design_area
write_db $::env(DB_OUT)
write_def [file rootname $::env(DB_OUT)].def
