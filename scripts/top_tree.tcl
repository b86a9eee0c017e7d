# One corner and one mode of a routed top, for scripts/top_tree.py: the clock tree
# of clk with its buffers, levels and places, the arrival at every sink, the hold
# buffers with the start and end of the path that each one sits on, and the worst
# paths into chosen registers. The partitions are read as their timing views, so
# their clock pins carry the insertion that the top's own timing sees.

# LIBRARIES, LAYOUT AND PARASITICS
foreach lib $::env(TREE_LIBS) { read_liberty $lib }
read_db $::env(TREE_DB)
set sdc_mode $::env(TREE_MODE)
set ::clock_tree_built 1
source $::env(TREE_SDC)
set_propagated_clock [all_clocks]
# A placed or clock-tree stage has no parasitics of its own: its wires are estimated.
if {$::env(TREE_SPEF) ne ""} {
  read_spef $::env(TREE_SPEF)
} else {
  source $::env(TREE_PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -[expr {[info exists ::env(TREE_ESTIMATE)] ? $::env(TREE_ESTIMATE) : "placement"}]
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} { global dbu; return [format %.3f [expr {$value / $dbu}]] }
proc centre {inst} {
  set box [$inst getBBox]
  return "[um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]"
}
proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 0 }
  set cell [get_lib_cells -quiet */[$master getName]]
  if {$cell eq ""} { return 0 }
  return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}
proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}
proc wire_um {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  return [um [$wire getLength]]
}

# CELL AREA
# Standard cells without fill, decap and tap cells, as the sign-off record counts it.
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {FILL|DECAP|TAPCELL} [$master getName]]} { continue }
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
puts "AREA [format %.1f [expr {$area / ($dbu * $dbu)}]]"

set die [$block getDieArea]
puts "DIE [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"

# PARTITION VIEWS
# Each partition's clock-tree-path arcs, as the top's timing reads them.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set pin [get_pins [$inst getName]/clk]
  set box [$inst getBBox]
  puts "PARTITION [$inst getName] [centre $inst] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

# CLOCK TREE
# From the clk port through every buffer and inverter to the sinks.
set root [[$block findBTerm clk] getNet]
set queue [list [list $root 0]]
set buffers 0
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net level
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} { continue }
    incr loads
    set inst [$iterm getInst]
    set name [$inst getName]
    set gate [expr {[is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"}]
    if {$gate || [is_repeater $inst]} {
      set fanout 0
      foreach out [$inst getITerms] {
        if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] [expr {$level + 1}]]
          set fanout [expr {[llength [[$out getNet] getITerms]] - 1}]
        }
      }
      set pin [get_pins $name/[[$iterm getMTerm] getName]]
      set kind [expr {$gate ? "GATE" : "BUFFER"}]
      puts "$kind $name [[$inst getMaster] getName] [expr {$level + 1}] [centre $inst] $fanout [get_property $pin arrival_max_rise]"
      if {!$gate} { incr buffers }
    } else {
      set kind [expr {[[$inst getMaster] isBlock] ? "partition" : "register"}]
      set pin [get_pins -quiet $name/[[$iterm getMTerm] getName]]
      if {$pin eq ""} { continue }
      puts "SINK $name [[$iterm getMTerm] getName] $kind $level [centre $inst] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
    }
  }
  puts "NET [$net getName] $level $loads [wire_um $net]"
}
puts "BUFFERS $buffers"

# HOLD BUFFERS
# The repair names its hold buffers hold<N>. Each one is followed back through
# repeaters to the cell or port that starts its path, and forward to every pin
# that ends it.
proc trace_back {net} {
  set seen 0
  while {[incr seen] < 1000} {
    set bterm_names {}
    foreach bterm [$net getBTerms] { lappend bterm_names [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set driver $iterm }
    }
    if {$driver eq ""} { return "port [lindex $bterm_names 0]" }
    set inst [$driver getInst]
    if {![is_repeater $inst]} { return "pin [$inst getName]/[[$driver getMTerm] getName]" }
    set next ""
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} { set next [$iterm getNet] }
    }
    if {$next eq ""} { return "none" }
    set net $next
  }
  return "none"
}
proc trace_forward {net} {
  set ends {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] { lappend ends "port [$bterm getName]" }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} { continue }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      } else {
        lappend ends "pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $ends
}
set holds 0
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} { continue }
  incr holds
  set in ""
  set out ""
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getIoType]
    if {$type eq "INPUT"} { set in [$iterm getNet] }
    if {$type eq "OUTPUT"} { set out [$iterm getNet] }
  }
  set start [trace_back $in]
  set ends [trace_forward $out]
  set worst [find_timing_paths -path_delay min -through [get_pins [$inst getName]/A] -group_path_count 1]
  if {[llength $worst]} {
    set path_end [lindex $worst 0]
    set timed "[get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]"
  } else {
    set timed "- - -"
  }
  puts "HOLD [$inst getName] [[$inst getMaster] getName] [centre $inst] [string map {" " =} $start] [join [lmap e $ends {string map {" " =} $e}] ,] $timed"
}
puts "HOLDS $holds"

# SPARE CLUSTERS
foreach inst [$block getInsts] {
  if {[regexp {^spare_(c[0-9]+)_tielo$} [$inst getName] -> tag]} { puts "SPARE $tag [centre $inst]" }
}

# WORST PATHS
# The worst path into each group of registers named in TREE_PATHS, point by point.
foreach {group pattern} $::env(TREE_PATHS) {
  foreach delay {max min} {
    set ends [get_pins -quiet -hierarchical $pattern]
    if {$ends eq ""} { puts "PATH $group $delay none"; continue }
    set path_ends [find_timing_paths -path_delay $delay -to $ends -group_path_count 1]
    foreach path_end $path_ends {
      set start [get_property $path_end startpoint]
      set end [get_property $path_end endpoint]
      set launch [get_pins -quiet [get_full_name [get_cells -of_objects $start]]/CLK]
      set capture [get_pins -quiet [get_full_name [get_cells -of_objects $end]]/CLK]
      set launch_at [expr {$launch eq "" ? "-" : [get_property $launch arrival_max_rise]}]
      set capture_at [expr {$capture eq "" ? "-" : [get_property $capture arrival_min_rise]}]
      puts "PATH $group $delay [get_property $path_end slack] [get_full_name $start] [get_full_name $end] $launch_at $capture_at"
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        set place [expr {$inst eq "NULL" ? "- -" : [centre $inst]}]
        set cell [expr {$inst eq "NULL" ? "port" : [[$inst getMaster] getName]}]
        puts "POINT $group $delay [get_full_name $pin] $cell [get_property $point arrival] $place"
      }
    }
  }
}
puts "TREE DONE"
