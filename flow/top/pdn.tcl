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
# Rails and M5 straps feed the band's cells, and stop at the partitions. M7 runs over
# everything and lands on the partitions' M6 pins; M8 and M9 carry the bumps' current
# down to it. Each M9 pair of VDD and VSS runs beside a column of bumps.
set m9_offset [expr {$bump_pitch / 2.0 - $m9_spacing / 2.0 - $m9_width - $core_left}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
  -offset $m5_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch \
  -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}

# Vias between M8 and M9 at pdngen's own pitch break the wire rules of the GDS, and
# those between M6 and M7 the V6 spacing, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# PARTITION GRID
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells slp_part \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

# BUMP FEEDS
# Bumps stand on a grid of bump_pitch over the die, VDD and VSS alternating. Each
# feeds the nearest M9 strap of its net; the points go to sign-off as power sources.
set die [$block getDieArea]
set straps {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} { continue }
      dict lappend straps $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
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
      set best [lindex [dict get $straps $name] 0]
      foreach strap [dict get $straps $name] {
        if {abs($strap - $x) < abs($best - $x)} { set best $strap }
      }
      lappend points [format {["M9", %.3f, %.3f]} $best $y]
    }
  }
  puts $sources "sources.$name = \[[join $points {, }]\]"
}
close $sources

write_db $::env(DB_OUT)
write_def [file rootname $::env(DB_OUT)].def
