source [file join [file dirname [info script]] .. settings top_pdn.tcl]

# LIBRARIES AND DESIGN
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(DB_IN)
set_thread_count $::env(THREADS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5 straps feed the band's cells, and stop at the partitions. M6 straps
# join them to M7 in the band and the channels, since M5 and M7 both run north to
# south and a via between them where they overlap needs an M6 shape taller than its
# 640 nm limit. M7 runs over everything and lands on the partitions' M6 pins; M8
# and M9 carry the bumps' current down to it. Each M9 pair of VDD and VSS runs
# beside a column of bumps.
set m9_offset [expr {$bump_pitch / 2.0 - $m9_spacing / 2.0 - $m9_width - $core_left}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
  -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
  -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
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

# PARTITION GRID
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells slp_part \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# The band's M6 straps stay off the thirds of the partitions that face the band,
# which are kept for the partitions' pins and the top's spine. Blockages there steer
# pdngen, and go once the grid is built.
set m6 [[ord::get_db_tech] findLayer M6]
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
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

pdngen
foreach keepout $keepouts { odb::dbObstruction_destroy $keepout }

check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

# BUMP FEEDS
# Bumps stand on a grid of bump_pitch over the die, VDD and VSS alternating. Each
# pad feeds the M9 straps of its net that run under it, at points every 2 um along
# them; the straps stop short of the die's north and south edges, so a point
# beyond a strap's end moves to that end. The points go to sign-off as power
# sources.
set die [$block getDieArea]
set straps {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} { continue }
      set half [expr {[$box dx] / 2.0 / $dbu}]
      dict lappend straps $name [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {[$box yMin] / double($dbu) + $half}] [expr {[$box yMax] / double($dbu) - $half}]]
    }
  }
}
set sources [open $::env(REPORTS)/power_sources.toml w]
puts $sources "\[power\]"
foreach name {VDD VSS} {
  set points {}
  for {set i 0} {($i + 0.5) * $bump_pitch < [$die dx] / double($dbu)} {incr i} {
    for {set j 0} {($j + 0.5) * $bump_pitch < [$die dy] / double($dbu)} {incr j} {
      if {(($i + $j) % 2 == 0) != ($name eq "VDD")} { continue }
      set x [expr {($i + 0.5) * $bump_pitch}]
      set y [expr {($j + 0.5) * $bump_pitch}]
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
