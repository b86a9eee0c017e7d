# LIBRARIES AND DESIGN
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(DB_IN)
set_thread_count $::env(THREADS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(SETTINGS)

# CLUSTER
# Tie cells sit in the middle of the cluster to keep the tie net short.
set half [expr {[llength $spare_cells] / 2}]
set cluster [concat [lrange $spare_cells 0 [expr {$half - 1}]] [list $spare_tie_low $spare_tie_high] \
  [lrange $spare_cells $half end]]
set cluster_width 0
foreach cell $cluster {
  set master [$db findMaster ${cell}$spare_suffix]
  if {$master eq "NULL"} { error "spare master ${cell}$spare_suffix not found" }
  set masters($cell) $master
  incr cluster_width [$master getWidth]
}

# FREE SPANS
# Every row's occupied stretches: the placed cells (taps, macros with their halos,
# partitions) and the hard blockages.
set row_list {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_list [list $row [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
  set taken([$box yMin]) {}
  set row_height [expr {[$box yMax] - [$box yMin]}]
  set row_base [expr {[$box yMin] % $row_height}]
}
proc occupy {xl yl xh yh} {
  global taken row_height row_base
  set y [expr {$row_base + (($yl - $row_base) / $row_height) * $row_height}]
  for {} {$y < $yh} {incr y $row_height} {
    if {$y + $row_height > $yl && [info exists taken($y)]} { lappend taken($y) [list $xl $xh] }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} { continue }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    occupy [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
  } else {
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { continue }
  set box [$blockage getBBox]
  occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The nearest place to a grid point, in Manhattan distance, where a whole cluster
# fits in one row on the sites.
proc find_place {tx ty width} {
  global row_list taken
  set best {}
  set best_cost inf
  foreach entry $row_list {
    lassign $entry row yl yh xl xh
    set dy [expr {abs(($yl + $yh) / 2 - $ty)}]
    if {$dy >= $best_cost} { continue }
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set spans [lsort -integer -index 0 $taken($yl)]
    set start $xl
    foreach span [concat $spans [list [list $xh $xh]]] {
      lassign $span sl sh
      set end [expr {min($sl, $xh)}]
      if {$end - $start >= $width} {
        set x [expr {max($start, min($end - $width, $tx - $width / 2))}]
        set x [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
        if {$x + $width > $end} { set x [expr {$x - $site}] }
        if {$x >= $start} {
          set cost [expr {$dy + abs($x + $width / 2 - $tx)}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $row $x $yl]
          }
        }
      }
      set start [expr {max($start, $sh)}]
    }
  }
  return $best
}

# PLACEMENT AND TIES
# Each grid point takes one cluster. Its inputs, the flop's clock included, hang on
# the cluster's tie-low net, and the tie-high cell stays open as a constant for ECOs.
set count 0
set report [open $::env(REPORTS)/spares_placed.rpt w]
foreach region $spare_regions {
  lassign $region rxl ryl rxh ryh columns rows
  set pitch_x [expr {($rxh - $rxl) / double($columns)}]
  set pitch_y [expr {($ryh - $ryl) / double($rows)}]
  for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set tx [expr {round(($rxl + ($i + 0.5) * $pitch_x) * $dbu)}]
      set ty [expr {round(($ryl + ($j + 0.5) * $pitch_y) * $dbu)}]
      set place [find_place $tx $ty $cluster_width]
      if {$place eq ""} { error "no room for a spare cluster near ($tx $ty)" }
      lassign $place row x y
      set tag [format c%02d $count]
      set tie_net [odb::dbNet_create $block spare_${tag}_lo]
      $tie_net setSigType SIGNAL
      set used {}
      foreach cell $cluster {
        set base [string tolower $cell]
        if {$cell eq $spare_tie_low} {
          set name spare_${tag}_tielo
        } elseif {$cell eq $spare_tie_high} {
          set name spare_${tag}_tiehi
        } else {
          set index [expr {[dict exists $used $base] ? [dict get $used $base] : 0}]
          dict set used $base [expr {$index + 1}]
          set name spare_${tag}_${base}_$index
        }
        set inst [odb::dbInst_create $block $masters($cell) $name]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] ni {SIGNAL CLOCK}} { continue }
          if {$cell eq $spare_tie_low && [$mterm getIoType] eq "OUTPUT"} {
            $iterm connect $tie_net
          } elseif {[$mterm getIoType] eq "INPUT"} {
            $iterm connect $tie_net
          }
        }
        # The tree builder stops on a flop that carries dont_touch, so flops go free.
        if {![string match SDF* $cell]} { $inst setDoNotTouch 1 }
        incr x [$masters($cell) getWidth]
      }
      $tie_net setDoNotTouch 1
      set start [expr {$x - $cluster_width}]
      occupy $start $y $x [expr {$y + $row_height}]
      puts $report [format "%s %.3f %.3f %.3f %.3f target %.3f %.3f" $tag [expr {$start / double($dbu)}] \
        [expr {$y / double($dbu)}] [expr {$x / double($dbu)}] [expr {($y + $row_height) / double($dbu)}] \
        [expr {$tx / double($dbu)}] [expr {$ty / double($dbu)}]]
      incr count
    }
  }
}
close $report
puts "Spares: $count clusters of [llength $spare_cells] cells and two ties"

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $::env(DB_OUT)
write_def [file rootname $::env(DB_OUT)].def
