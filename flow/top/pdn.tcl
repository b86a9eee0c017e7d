source [file join [file dirname [info script]] .. settings top_pdn.tcl]

# LIBRARIES AND DESIGN
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(DB_IN)
set_thread_count $::env(THREADS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]

# BUMP ARRAY
# As many rows and columns of bump_pitch as keep every bump centre bump_edge inside
# the die, centred on it.
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set columns [expr {int(($die_width - 2 * $bump_edge) / $bump_pitch) + 1}]
set rows [expr {int(($die_height - 2 * $bump_edge) / $bump_pitch) + 1}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2.0}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2.0}]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5 straps feed the band's cells, and stop at the partitions. M6 straps
# join them to M7 in the band and the channels, since M5 and M7 both run north to
# south and a via between them where they overlap needs an M6 shape taller than its
# 640 nm limit. M7 runs every m7_band_pitch over the band and the channels; the
# partitions' own grids below put it over them. M8 and M9 carry the bumps' current
# down to M7. Each M9 pair of VDD and VSS runs beside a column of bumps.
set m9_offset [expr {$first_x - $m9_spacing / 2.0 - $m9_width - $core_left}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
  -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
  -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_band_pitch \
  -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch \
  -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch -max_rows 1
add_pdn_connect -grid core -layers {M7 M8}

# Vias between M8 and M9 at pdngen's own pitch break the wire rules of the GDS, and
# those between M6 and M7 the V6 spacing, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# PARTITION GRIDS
# Each row of partitions gets M7 straps of its own at m7_pitch, with the strap of
# the row's weak net on the middle of the partition's pins of that net, where a
# hardened block's current is drawn in the drop analysis. The partitions lie 93.3 um
# apart, not a multiple of the pitch, so one grid for the die would miss most
# middles.
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set master [[ord::get_db] findMaster slp_part]
foreach {row net} $weak_net {
  set low {}
  set high {}
  foreach mpin [[$master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M6"} { continue }
      lappend low [$box xMin]
      lappend high [$box xMax]
    }
  }
  set middle [expr {([tcl::mathfunc::min {*}$low] + [tcl::mathfunc::max {*}$high]) / 2.0 / $dbu}]
  set row_offset($row) [expr {fmod($middle, $m7_pitch)}]
  set row_first($row) [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
  set row_insts($row) {}
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "slp_part"} { continue }
  set box [$inst getBBox]
  set row [expr {([$box yMin] + [$box yMax]) / 2 < $die_middle ? "south" : "north"}]
  lappend row_insts($row) [$inst getName]
  set inst_row([$inst getName]) $row
}
foreach row {north south} {
  define_pdn_grid -name $row -voltage_domains CORE -macro -instances $row_insts($row) \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_stripe -grid $row -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
    -offset $row_offset($row) -starts_with $row_first($row)
  add_pdn_connect -grid $row -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
  add_pdn_connect -grid $row -layers {M7 M8}
}

# The band's M6 straps stay off the thirds of the partitions that face the band,
# which are kept for the partitions' pins and the top's spine. Blockages there steer
# pdngen, and go once the grid is built.
set m6 [[ord::get_db_tech] findLayer M6]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "slp_part"} { continue }
  set box [$inst getBBox]
  set third [expr {[$box getDY] / 3}]
  if {([$box yMin] + [$box yMax]) / 2 < $die_middle} {
    set low [expr {[$box yMax] - $third}]
    set high [$box yMax]
  } else {
    set low [$box yMin]
    set high [expr {[$box yMin] + $third}]
  }
  lappend keepouts [odb::dbObstruction_create $block $m6 [$box xMin] $low [$box xMax] $high]
}

# Over each partition every third pair of M7 straps stays in the outer m7_edge and
# in the m7_spine_margin next to its spine edge, where the top routes on M7 (the
# spine's M6 wires turn there). Blockages remove the pairs in between.
set m7 [[ord::get_db_tech] findLayer M7]
set band_every [expr {round($m7_band_pitch / $m7_pitch)}]
set pair [expr {2 * $m7_width + $m7_spacing}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "slp_part"} { continue }
  set box [$inst getBBox]
  set inst_left [expr {[$box xMin] / double($dbu)}]
  set inst_width [expr {[$box getDX] / double($dbu)}]
  if {$inst_row([$inst getName]) eq "south"} {
    set margin_low [expr {[$box yMax] - round($m7_spine_margin * $dbu)}]
    set margin_high [$box yMax]
  } else {
    set margin_low [$box yMin]
    set margin_high [expr {[$box yMin] + round($m7_spine_margin * $dbu)}]
  }
  set first [expr {$row_offset($inst_row([$inst getName])) - $m7_width / 2.0}]
  for {set k 0} {$first + $k * $m7_pitch < $inst_width} {incr k} {
    if {$k % $band_every == 0} { continue }
    set pair_left [expr {$inst_left + $first + $k * $m7_pitch}]
    set left [expr {round(($pair_left - 0.1) * $dbu)}]
    set right [expr {round(($pair_left + $pair + 0.1) * $dbu)}]
    if {$pair_left < $inst_left + $m7_edge || $pair_left + $pair > $inst_left + $inst_width - $m7_edge} {
      lappend keepouts [odb::dbObstruction_create $block $m7 $left [$box yMin] $right [$box yMax]]
    } else {
      lappend keepouts [odb::dbObstruction_create $block $m7 $left $margin_low $right $margin_high]
    }
  }
}

pdngen
foreach keepout $keepouts { odb::dbObstruction_destroy $keepout }

# M7 SLIVERS
# pdngen fills the room left at the core's east and west edges with M7 straps of
# the narrower widths of the width table, 32 and 160 nm. A V7 on a 32 nm strap
# has no enclosure across it, and at the strap's end too little along it
# (V7.M7.EN.1), so these straps go with their vias. The full straps beside them
# still join every M6 and M8 strap there.
set m7_full [expr {round($m7_width * $dbu)}]
foreach name {VDD VSS} {
  set slivers {}
  set vias {}
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && "M7" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
          lappend vias $box
        }
      } elseif {[[$box getTechLayer] getName] eq "M7" && [$box getDX] < $m7_full} {
        lappend slivers $box
      }
    }
  }
  foreach sliver $slivers {
    set kept {}
    foreach via $vias {
      lassign [$via getViaXY] via_x via_y
      if {$via_x >= [$sliver xMin] && $via_x <= [$sliver xMax] &&
          $via_y >= [$sliver yMin] && $via_y <= [$sliver yMax]} {
        odb::dbSBox_destroy $via
      } else {
        lappend kept $via
      }
    }
    set vias $kept
    odb::dbSBox_destroy $sliver
  }
  puts "$name: [llength $slivers] M7 slivers removed"
}

# M8 BIAS
# Each row draws its weak net from bumps 40 um or more from the partitions' middles,
# and M8 carries most of that current sideways. Over each row one M8 strap of the
# strong net in m8_bias is given to the weak net, with the vias to the M7 and M9
# straps of that net.
set row_low [$die yMax]
set row_high [$die yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "slp_part"} { continue }
  set box [$inst getBBox]
  if {$inst_row([$inst getName]) eq "south"} {
    set row_low [expr {min($row_low, [$box yMax])}]
  } else {
    set row_high [expr {max($row_high, [$box yMin])}]
  }
}
set m8 [[ord::get_db_tech] findLayer M8]
foreach name {VDD VSS} {
  set net_wire($name) [lindex [[$block findNet $name] getSWires] 0]
  foreach layer {M7 M8 M9} { set layer_straps($name,$layer) {} }
  set strap_vias($name) {}
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] in {M7 M8}} { lappend strap_vias($name) $box }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in {M7 M8 M9}} { lappend layer_straps($name,$layer) $box }
    }
  }
}
# The new vias take the via that pdngen placed most often between each pair of
# layers, the one for full straps.
foreach box $strap_vias(VDD) {
  set via [$box getBlockVia]
  dict incr via_uses [list [[$via getBottomLayer] getName] [$via getName]]
  set via_named([$via getName]) $via
}
foreach bottom {M7 M8} {
  set most 0
  dict for {key uses} $via_uses {
    lassign $key layer name
    if {$layer eq $bottom && $uses > $most} {
      set most $uses
      set strap_via($bottom) $via_named($name)
    }
  }
}
foreach row {south north} {
  set to [dict get $weak_net $row]
  set from [expr {$to eq "VDD" ? "VSS" : "VDD"}]
  set every [dict get $m8_bias $row]
  set chosen {}
  foreach box $layer_straps($from,M8) {
    if {($row eq "south" && [$box yMax] <= $row_low) || ($row eq "north" && [$box yMin] >= $row_high)} {
      lappend chosen [list [$box yMin] $box]
    }
  }
  set index 0
  foreach item [lsort -integer -index 0 $chosen] {
    incr index
    if {$index % $every != 2 % $every} { continue }
    set box [lindex $item 1]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    set y [expr {($y1 + $y2) / 2}]
    set kept {}
    foreach via $strap_vias($from) {
      lassign [$via getViaXY] via_x via_y
      if {$via_y > $y1 && $via_y < $y2 && $via_x > $x1 && $via_x < $x2} {
        odb::dbSBox_destroy $via
      } else {
        lappend kept $via
      }
    }
    set strap_vias($from) $kept
    odb::dbSBox_destroy $box
    odb::dbSBox_create $net_wire($to) $m8 $x1 $y1 $x2 $y2 STRIPE
    foreach {layer bottom} {M7 M7 M9 M8} {
      foreach strap $layer_straps($to,$layer) {
        if {[$strap yMin] > $y1 || [$strap yMax] < $y2 || [$strap xMax] < $x1 || [$strap xMin] > $x2} { continue }
        odb::dbSBox_create $net_wire($to) $strap_via($bottom) [expr {([$strap xMin] + [$strap xMax]) / 2}] $y STRIPE
      }
    }
  }
}

check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

# BUMP FEEDS
# Bumps stand on the array above, VDD and VSS alternating, VSS at its south-west
# corner. Each pad feeds the M9 straps of its net that run under it, at points
# every 2 um along them. The straps stop short of the die's north and south edges,
# so a point beyond a strap's end moves to that end. The points go to sign-off as
# power sources.
set straps {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} { continue }
      set half [expr {[$box getDX] / 2.0 / $dbu}]
      dict lappend straps $name [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {[$box yMin] / double($dbu) + $half}] [expr {[$box yMax] / double($dbu) - $half}]]
    }
  }
}
set sources [open $::env(REPORTS)/power_sources.toml w]
puts $sources "\[power\]"
foreach name {VDD VSS} {
  set points {}
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      if {(($i + $j) % 2 == 1) != ($name eq "VDD")} { continue }
      set x [expr {$first_x + $i * $bump_pitch}]
      set y [expr {$first_y + $j * $bump_pitch}]
      set fed 0
      foreach strap [dict get $straps $name] {
        lassign $strap strap_x low high
        if {abs($strap_x - $x) > $bump_pad / 2.0} { continue }
        for {set step [expr {-$bump_pad / 2.0}]} {$step <= $bump_pad / 2.0} {set step [expr {$step + 2.0}]} {
          set point [format {["M9", %.3f, %.3f]} $strap_x [expr {min(max($y + $step, $low), $high)}]]
          if {$point ni $points} { lappend points $point }
        }
        incr fed
      }
      if {!$fed} { error "No $name strap of M9 runs under the bump at ($x, $y)" }
    }
  }
  puts $sources "sources.$name = \[[join $points {, }]\]"
}
close $sources

write_db $::env(DB_OUT)
write_def [file rootname $::env(DB_OUT)].def
