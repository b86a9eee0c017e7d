source $::env(SETTINGS)

# LIBRARIES AND DESIGN
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(DB_IN)
read_sdc $::env(SDC_FILE)
set_thread_count $::env(THREADS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Follows a net back through buffers, inverters and clock gates to the port or net
# that starts it, and tells whether an odd number of inverters lies on the way.
proc clock_root {net} {
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inverted] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { break }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [list [$net getName] $inverted]
}

# SCAN FLOPS
# Each flop's tree is its clock port and edge. A chain that changes tree gets a
# lockup latch, open while the launching clock is low.
set flops {}
# Spare flops stay out of the chains: their clock pins are tied until an ECO uses them.
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} { continue }
  lassign [clock_root [[$inst findITerm CLK] getNet]] root inverted
  set falling [expr {[string match SDFL* [[$inst getMaster] getName]] != $inverted}]
  dict set tree $inst "$root [expr {$falling ? {fall} : {rise}}]"
  lappend flops $inst
}

# SYNCHRONIZERS
# A synchronizer's first stage is chained straight into its own second stage, so
# that its output reaches no new load and no chain ends on it. The stages are known
# by name, because the synchronous reset puts a gate in front of the first one.
set followers {}
set second_stages {}
foreach inst $flops {
  set name [$inst getName]
  if {![regexp $sync_first_stage $name]} { continue }
  regsub $sync_first_stage $name $sync_second_stage second_name
  set second [$block findInst $second_name]
  if {$second eq "NULL" || $second ni $flops} {
    error "Synchronizer first stage $name has no scan flop $second_name behind it"
  }
  dict set followers $inst $second
  lappend second_stages $second
}

set units {}
foreach inst $flops {
  if {$inst in $second_stages} { continue }
  if {[dict exists $followers $inst]} {
    lappend units [list $inst [dict get $followers $inst]]
  } else {
    lappend units [list $inst]
  }
}

# CLOCK GROUPS
# A flop's group is its tree and, behind a clock gate, that gate.
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return "[dict get $::tree $inst] [[$driver getInst] getName]"
  }
  return [dict get $::tree $inst]
}

proc group_major {units} {
  set order {}
  set members [dict create]
  foreach unit $units {
    set group [clock_group [lindex $unit 0]]
    if {![dict exists $members $group]} { lappend order $group }
    dict lappend members $group $unit
  }
  set result {}
  foreach group $order { lappend result {*}[dict get $members $group] }
  return $result
}

# ORDER
# Flops are taken in stripes across the core, each stripe run the other way from the
# one before, and the string is cut into chains, so that each chain covers a patch.
set stripe [expr {round($scan_stripe * $dbu)}]
set keyed {}
foreach unit $units {
  lassign [center [lindex $unit 0]] x y
  set row [expr {$y / $stripe}]
  lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
}
set units {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
  lappend units [lindex $entry 2]
}

# LENGTHS
# A top chain ends in one partition chain, so its own segment is sized against that
# chain's length to keep the totals level.
set partitions {}
foreach inst [$block getInsts] {
  if {[info exists part_master] && [[$inst getMaster] getName] eq $part_master} {
    lappend partitions $inst
  }
}
if {[llength $partitions]} {
  set part_lengths {}
  set file [open $::env(PART_CHAINS) r]
  while {[gets $file line] >= 0} {
    if {[regexp {^([0-9]+)\s+([0-9]+)$} $line -> index length]} { dict set part_lengths $index $length }
  }
  close $file
  if {[dict size $part_lengths] != $part_chain_count} {
    error "Partition chain file lists [dict size $part_lengths] chains, not $part_chain_count"
  }
}

proc flop_count {units} {
  set count 0
  foreach unit $units { incr count [llength $unit] }
  return $count
}

# Cuts the ordered units into pieces of the given lengths; a synchronizer pair is
# never split, so a piece can come out one flop long or short.
proc cut {units lengths} {
  set pieces {}
  set wanted 0
  set taken 0
  set index 0
  foreach length $lengths {
    incr wanted $length
    set piece {}
    while {$index < [llength $units] && $taken < $wanted} {
      set unit [lindex $units $index]
      lappend piece $unit
      incr taken [llength $unit]
      incr index
    }
    lappend pieces $piece
  }
  return $pieces
}

proc shares {total count} {
  set lengths {}
  for {set i 0} {$i < $count} {incr i} {
    lappend lengths [expr {$total / $count + ($i < $total % $count ? 1 : 0)}]
  }
  return $lengths
}

# Each chain is a list of units; at the top, chain 16k+i then runs into chain i of
# the partition in column and row k, whichever of the eight it is.
set chains {}
set chain_partition {}
if {![llength $partitions]} {
  set chains [cut $units [shares [flop_count $units] $chain_count]]
} else {
  set columns [expr {[llength $partitions] / 2}]
  set by_column [lsort -command {apply {{a b} {
    expr {[lindex [center $a] 0] - [lindex [center $b] 0]}}}} $partitions]
  set column_units [cut [lsort -command {apply {{a b} {
    expr {[lindex [center [lindex $a 0]] 0] - [lindex [center [lindex $b 0]] 0]}}}} $units] \
    [shares [flop_count $units] $columns]]
  set groups {}
  for {set column 0} {$column < $columns} {incr column} {
    set pair [lsort -command {apply {{a b} {
      expr {[lindex [center $b] 1] - [lindex [center $a] 1]}}}} \
      [lrange $by_column [expr {2 * $column}] [expr {2 * $column + 1}]]]
    set by_height [lsort -command {apply {{a b} {
      expr {[lindex [center [lindex $b 0]] 1] - [lindex [center [lindex $a 0]] 1]}}}} \
      [lindex $column_units $column]]
    foreach part $pair piece [cut $by_height [shares [flop_count $by_height] 2]] {
      dict set groups [$part getName] [list $part $piece]
    }
  }
  foreach name [lsort -dictionary [dict keys $groups]] {
    lassign [dict get $groups $name] part piece
    if {![regexp {([0-9]+)$} $name -> part_index]} { error "Partition $name has no index" }
    set ordered {}
    foreach unit $units {
      if {$unit in $piece} { lappend ordered $unit }
    }
    # Taken group by group, a piece is cut into chains that hold few clock gates.
    if {$scan_group_major} { set ordered [group_major $ordered] }
    set total [flop_count $ordered]
    dict for {index length} $part_lengths { incr total $length }
    set targets [shares $total $part_chain_count]
    set lengths {}
    for {set i 0} {$i < $part_chain_count} {incr i} {
      lappend lengths [expr {max(0, [lindex $targets $i] - [dict get $part_lengths $i])}]
    }
    foreach segment [cut $ordered $lengths] {
      lappend chains $segment
      lappend chain_partition [list $part [expr {[llength $chains] - 1 - $part_chain_count * $part_index}]]
    }
  }
}
if {[llength $chains] != $chain_count} {
  error "Made [llength $chains] chains, not $chain_count"
}

# ORDER BY CLOCK GATE
# Within each chain, the flops behind one clock gate follow one another, in the
# stripe order, and the gates' groups come in the order of their first flop. The
# tree builder gives each gate a subtree of its own, and those subtrees reach
# their flops up to 18 ps apart, so a shift link from one gate's flop to
# another's can need hold cells that a link inside one subtree does not. In the
# top of release 1.3, chained in stripe order alone, 1,384 of the output FIFO's
# 1,536 storage links ran between gates and carried 1,942 hold buffers; the 116
# links inside one gate carried 67 (runs/hold_1.rst).
proc group_links {units} {
  set links 0
  set previous {}
  foreach unit $units {
    set group [clock_group [lindex $unit 0]]
    if {$previous ne "" && $group ne $previous} { incr links }
    set previous $group
  }
  return $links
}
set grouped {}
set gated_links_before 0
set gated_links_after 0
foreach chain $chains {
  incr gated_links_before [group_links $chain]
  set chain [group_major $chain]
  incr gated_links_after [group_links $chain]
  lappend grouped $chain
}
set chains $grouped
puts "Links between clock groups: $gated_links_before as cut, $gated_links_after grouped"

# STITCH
set latches 0
proc add_lockup {source name} {
  global block db tree lockup_cell lockup_cell_high latches
  set cell [expr {[lindex [dict get $tree $source] 1] eq "fall" ? $lockup_cell_high : $lockup_cell}]
  set latch [odb::dbInst_create $block [$db findMaster $cell] $name]
  [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
  [$latch findITerm D] connect [[$source findITerm QN] getNet]
  $latch setLocation {*}[$source getLocation]
  $latch setPlacementStatus PLACED
  incr latches
  return $latch
}

proc new_net {name} {
  return [odb::dbNet_create $::block $name]
}

proc scan_port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { error "No port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [new_net $name]
    $bterm connect $net
  }
  return $net
}

# The RTL ties the scan outputs low, so each output port gets a net of its own and
# the tie cells that are left driving nothing go.
proc free_output {name} {
  set bterm [$::block findBTerm $name]
  set old [$bterm getNet]
  set net [new_net "${name}_chain"]
  $bterm connect $net
  if {$old ne "NULL" && ![llength [$old getBTerms]]} {
    foreach iterm [$old getITerms] {
      if {![$iterm isOutputSignal]} { return $net }
    }
    foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $old
  }
  return $net
}

foreach partition_entry $chain_partition {
  lassign $partition_entry part index
  foreach pin [list scan_in\[$index\] scan_out\[$index\]] {
    set iterm [$part findITerm $pin]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  }
}

set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [scan_port_net scan_in\[$chain\]]
  set previous NULL
  set count 0
  foreach unit [lindex $chains $chain] {
    foreach flop $unit {
      if {$previous ne "NULL" && [dict get $tree $previous] ne [dict get $tree $flop]} {
        set latch [add_lockup $previous lockup_${chain}_$count]
        set net [new_net scan_${chain}_lockup_$count]
        [$latch findITerm Q] connect $net
      }
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
      set previous $flop
      incr count
    }
  }

  # Leaving the level, or entering a partition, the chain passes a lockup latch.
  if {[llength $chain_partition]} {
    if {$previous ne "NULL"} {
      set latch [add_lockup $previous lockup_${chain}_end]
      set net [new_net scan_${chain}_end]
      [$latch findITerm Q] connect $net
    }
    lassign [lindex $chain_partition $chain] part index
    [$part findITerm scan_in\[$index\]] connect $net
    incr count [dict get $part_lengths $index]
    [$part findITerm scan_out\[$index\]] connect [free_output scan_out\[$chain\]]
  } else {
    # A partition's chain leaves for the top's scan output, which the tester
    # samples on the next rising edge. A lockup latch there would launch on the
    # falling edge and spend the whole 5 ns budget of the port, so the chain
    # ends on a buffer.
    if {$previous eq "NULL"} { error "Chain $chain has no flops" }
    set buffer [odb::dbInst_create $block [$db findMaster $chain_end_buffer] scan_end_$chain]
    [$buffer findITerm A] connect [[$previous findITerm QN] getNet]
    [$buffer findITerm Y] connect [free_output scan_out\[$chain\]]
    $buffer setLocation {*}[$previous getLocation]
    $buffer setPlacementStatus PLACED
  }
  lappend lengths $count
}

global_connect

# REPORT
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set file [open [file rootname $::env(DB_OUT)]_chains.tsv w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $file "$chain\t[lindex $lengths $chain]"
}
close $file
puts "Scan chains: $chain_count, $shortest to $longest flops, [llength $flops] flops of this level,\
  [dict size $followers] synchronizer pairs, $latches lockup latches"
if {$longest > $chain_limit || $longest - $shortest > 2} {
  error "Chains run from $shortest to $longest flops, against $chain_limit at most and two apart"
}

# Every data pin is timed once the chains are in, scan inputs included.
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops

write_db $::env(DB_OUT)
write_def [file rootname $::env(DB_OUT)].def
