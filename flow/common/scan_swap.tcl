# LIBRARIES AND DESIGN
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(DB_IN)
set_thread_count $::env(THREADS)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "No scan_en net in [$block getName]" }

# SWAP
# Each plain flop becomes the scan flop of the same drive and threshold. The masters
# differ in their pin count, so a new instance takes over the connections and the
# name. Flops with an asynchronous set or reset have no scan twin and stay out.
set swapped 0
set left_out {}
set refused {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFASR} $master]} {
    lappend left_out "$name $master"
    continue
  }
  if {[regexp {^DFF[HL]Qx} $master]} {
    lappend refused "$name $master"
    continue
  }
  if {![regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> edge drive flavor]} { continue }
  set scan_master [$db findMaster SDF${edge}x${drive}_$flavor]
  if {$scan_master eq "NULL"} {
    lappend refused "$name $master"
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections { [$scan_flop findITerm $pin] connect $net }
  [$scan_flop findITerm SE] connect $scan_enable
  $scan_flop setOrient $orient
  $scan_flop setLocation {*}$location
  $scan_flop setPlacementStatus $status
  incr swapped
}

# Flops with only a true output would turn the function over once swapped, so
# synthesis must not use them.
if {[llength $refused]} {
  foreach entry [lrange $refused 0 20] { puts "No scan twin: $entry" }
  error "[llength $refused] flops have no scan twin of the same polarity"
}

set report [open $::env(REPORTS)/scan_swap.rpt w]
puts $report "swapped $swapped"
puts $report "left_out [llength $left_out]"
foreach entry $left_out { puts $report "  $entry" }
close $report
puts "Scan swap: $swapped flops swapped, [llength $left_out] with an asynchronous reset left out"

write_db $::env(DB_OUT)
