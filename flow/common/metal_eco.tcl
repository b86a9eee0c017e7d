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
source $::env(ECO_SETTINGS)

set block [ord::get_db_block]

proc refuse {message} {
  puts "ECO refused: $message"
  exit 1
}

proc is_spare {inst} {
  return [string match $::spare_pattern [$inst getName]]
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc is_signal {mterm} {
  return [expr {[$mterm getSigType] in {SIGNAL CLOCK RESET SCAN TIEOFF ANALOG}}]
}

# CHANGE LIST
set file [open $::env(ECO_CHANGES)]
set entries {}
set number 0
foreach line [split [read $file] "\n"] {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} { continue }
  if {[catch {llength $line}]} { refuse "line $number is no list of words: $line" }
  lappend entries [list $number {*}$line]
}
close $file
if {![llength $entries]} { refuse "$::env(ECO_CHANGES) holds no change" }

# STARTING POINT
set cells_before 0
foreach inst [$block getInsts] {
  set placed([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
  incr cells_before
  foreach iterm [$inst getITerms] {
    if {![is_signal [$iterm getMTerm]]} { continue }
    set net [$iterm getNet]
    set connected([pin_name $iterm]) [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
}

# EDITS
# Spare gates carry dont_touch, which bars any new connection (ODB-0369), and so
# do the tie nets. It is lifted for each edit and put back after it.
proc find_pin {name number} {
  set cut [string last / $name]
  if {$cut < 1} { refuse "line $number: $name is no INSTANCE/PIN" }
  set inst [$::block findInst [string range $name 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} { refuse "line $number: no instance for $name" }
  set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
  if {$iterm eq "NULL" || ![is_signal [$iterm getMTerm]]} { refuse "line $number: no signal pin $name" }
  return $iterm
}

proc find_net {name number} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { refuse "line $number: no net $name" }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { refuse "line $number: $name is a supply net" }
  return $net
}

proc drivers {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] in {OUTPUT INOUT}} { incr count }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} { incr count }
  }
  return $count
}

proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && $object ne "" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  if {$net ne ""} {
    dict set ::touched [$net getName] 1
    $iterm connect $net
  }
  foreach object $held { $object setDoNotTouch 1 }
}

global_route -start_incremental
set touched {}
set named {}
set used {}
set created {}
foreach entry $entries {
  set words [lassign $entry number kind]
  switch -- $kind {
    net {
      if {[llength $words] != 1} { refuse "line $number: net takes one name" }
      set name [lindex $words 0]
      if {[$block findNet $name] ne "NULL"} { refuse "line $number: net $name exists" }
      [odb::dbNet_create $block $name] setSigType SIGNAL
      dict set touched $name 1
      lappend created $name
    }
    connect {
      if {[llength $words] != 2} { refuse "line $number: connect takes INSTANCE/PIN and NET" }
      lassign $words pin net_name
      set iterm [find_pin $pin $number]
      if {![is_spare [$iterm getInst]]} {
        refuse "line $number: [[$iterm getInst] getName] is no spare; a load of another cell moves by cut"
      }
      set net [find_net $net_name $number]
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [drivers $net] > 0} {
        refuse "line $number: $net_name has a driver already"
      }
      reconnect $iterm $net
      dict set used [[$iterm getInst] getName] 1
    }
    disconnect {
      if {[llength $words] != 1} { refuse "line $number: disconnect takes INSTANCE/PIN" }
      set iterm [find_pin [lindex $words 0] $number]
      if {![is_spare [$iterm getInst]]} { refuse "line $number: [[$iterm getInst] getName] is no spare" }
      reconnect $iterm ""
      dict set used [[$iterm getInst] getName] 1
    }
    cut {
      if {[llength $words] < 3} { refuse "line $number: cut takes NET, NEW_NET and one load or more" }
      set loads [lassign $words from_name to_name]
      set from [find_net $from_name $number]
      set to [find_net $to_name $number]
      if {$from eq $to} { refuse "line $number: $from_name is cut onto itself" }
      foreach load $loads {
        set iterm [find_pin $load $number]
        if {[$iterm getNet] ne $from} { refuse "line $number: $load is not on $from_name" }
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} { refuse "line $number: $load is no load" }
        if {![is_spare [$iterm getInst]]} { dict set named $load 1 }
        reconnect $iterm $to
      }
    }
    default {
      refuse "line $number: unknown entry $kind"
    }
  }
}

# METAL-ONLY CHECK
# The same cells in the same places, every pin of another cell where it was
# unless the list names it, no spare input left open, and one driver a net.
proc check_cells {when} {
  set count 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![info exists ::placed($name)]} { refuse "$when: cell $name was added" }
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {$now ne $::placed($name)} { refuse "$when: cell $name changed from $::placed($name) to $now" }
    incr count
  }
  if {$count != $::cells_before} { refuse "$when: [expr {$::cells_before - $count}] cells were removed" }
}
check_cells "after the edits"

foreach inst [$block getInsts] {
  set spare [is_spare $inst]
  foreach iterm [$inst getITerms] {
    if {![is_signal [$iterm getMTerm]]} { continue }
    set pin [pin_name $iterm]
    set net [$iterm getNet]
    set now [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {$spare} {
      if {$now eq "" && [[$iterm getMTerm] getIoType] eq "INPUT"} { refuse "spare input $pin is left open" }
    } elseif {$now ne $connected($pin) && ![dict exists $named $pin]} {
      refuse "$pin moved from $connected($pin) to $now without being named"
    }
  }
}
dict for {name flag} $touched {
  set net [$block findNet $name]
  set count [drivers $net]
  if {$count > 1} { refuse "$name has $count drivers" }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$count == 0 && $pins > 0} { refuse "$name has loads and no driver" }
  if {$count == 1 && $pins == 1 && $name in $created} { refuse "new net $name has a driver and no load" }
}

# TOUCHED NETS
# A net without pins left, a spare's old output net say, is destroyed with its
# wire, since nothing could route it.
set rerouted {}
dict for {name flag} $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  } else {
    lappend rerouted $name
  }
}
global_route -end_incremental

# DETAILED ROUTE
proc route_markers {report} {
  set count 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} { incr count }
  }
  close $file
  return $count
}

set report $::env(REPORTS)/eco_route_drc.rpt
detailed_route -output_drc $report -verbose 1 -droute_time_limit $route_time_limit
set markers [route_markers $report]
for {set call 2} {$call <= $route_calls && $markers > 0} {incr call} {
  detailed_route -output_drc $report -verbose 1 -droute_time_limit $route_time_limit
  set left [route_markers $report]
  puts "Detailed route call $call: $markers markers before, $left after"
  if {$left >= $markers} { break }
  set markers $left
}
if {$markers > 0} { refuse "$markers route markers left ($report)" }

# BASE LAYERS
# The router moves no cell, so fill stays where it was and is neither removed nor
# placed again; this proves it on the routed database.
check_cells "after routing"

# CHECKS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Antenna diodes would be new cells, so a violation that the router left stops the
# stage.
set antennas [check_antennas -report_file $::env(REPORTS)/eco_antenna.rpt]
puts "Antenna violations: $antennas"
if {$antennas > 0} { refuse "$antennas antenna violations ($::env(REPORTS)/eco_antenna.rpt)" }
drt::check_drc -output_file $::env(REPORTS)/eco_final_drc.rpt
set markers [route_markers $::env(REPORTS)/eco_final_drc.rpt]
if {$markers > 0} { refuse "$markers DRC markers ($::env(REPORTS)/eco_final_drc.rpt)" }

# OUTPUTS
write_db $::env(RESULTS)/final.odb
write_def $::env(RESULTS)/final.def
write_verilog -remove_cells $fillers $::env(RESULTS)/final.v

set summary [open $::env(REPORTS)/metal_eco.rpt w]
puts $summary "cells used [dict size $used]"
foreach name [lsort [dict keys $used]] {
  puts $summary "  $name [[[$block findInst $name] getMaster] getName]"
}
puts $summary "nets created [llength $created]"
puts $summary "nets rerouted [llength $rerouted]"
foreach name [lsort $rerouted] { puts $summary "  $name" }
close $summary

# TIMING AFTER THE ECO
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_check_types -max_slew -max_capacitance -max_fanout -violators
set before {}
set file [open $::env(SLACK_START)]
foreach line [split [string trim [read $file]] "\n"] {
  dict set before "[lindex $line 0] [lindex $line 1]" [lindex $line 2]
}
close $file

puts "ECO cells used: [dict size $used]"
puts "ECO nets rerouted: [llength $rerouted]"
puts [format "%-6s %-6s %10s %10s" corner check before after]
foreach corner {ss ff} {
  foreach {check delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
    set after [get_property $path slack]
    puts [format "%-6s %-6s %10.1f %10.1f  %s" $corner $check [dict get $before "$corner $check"] $after \
      [get_full_name [get_property $path endpoint]]]
  }
}
