source [file join [file dirname [info script]] .. settings part_cts.tcl]

# LIBRARIES AND DESIGN
define_corners ss ff
foreach lib $::env(LIBS_SS) { read_liberty -corner ss $lib }
foreach lib $::env(LIBS_FF) { read_liberty -corner ff $lib }
read_db $::env(DB_IN)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(THREADS)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}

# The platform estimates clock wires at 51 ohm/um, where M5 (19 ohm/um) carries the
# trunks, so a tree balanced on the stock value comes out late and too deep.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# Left on the clock net, the macros get a tree of their own that runs well ahead of
# the registers. They are taken off here and joined to the register tree below.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} { continue }
    if {![get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] is_clock]} { continue }
    lappend macro_clocks [list $iterm $net]
    $iterm disconnect
  }
}
puts "SRAM clock pins set aside: [llength $macro_clocks]"

# TREE
repair_clock_inverters
# The leaf nets route on M2 to M4, slower than the M5 estimate, so clusters of 32
# came out at 73 ps of clock slew at TT against the limit of 60, and 16 at 57 ps.
# Clusters of 12 keep the leaves well inside it.
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx16f_ASAP7_75t_L -max_skew 30 \
  -sink_clustering_size 12

# Each macro pin goes onto the leaf net of the nearest register that hangs from the
# same source net, through tree buffers only.
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} { continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match "BUF*" [$master getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![$master isBlock]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

set macro_leaves {}
foreach entry $macro_clocks {
  lassign $entry iterm net
  lassign [$iterm getAvgXY] found x y
  set best $net
  set best_distance inf
  foreach sink [tree_sinks $net] {
    lassign [$sink getAvgXY] ok sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [$sink getNet]
    }
  }
  $iterm connect $best
  dict lappend macro_leaves [$best getName] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] -> [$best getName]"
}

# A leaf that takes macro clock pins can be driven by a stronger buffer
# (macro_leaf_buffer), which keeps the leaf's registers under the clock slew limit.
if {$macro_leaf_buffer ne ""} {
  set master [[ord::get_db] findMaster $macro_leaf_buffer]
  if {$master eq "NULL"} { error "no cell $macro_leaf_buffer" }
  foreach leaf [dict keys $macro_leaves] {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets $leaf] -filter "direction == output"]]
    set inst [$block findInst [get_full_name $driver]]
    puts "$leaf: [get_full_name $driver] [[$inst getMaster] getName] -> $macro_leaf_buffer"
    $inst swapMaster $master
  }
}

# A macro's clock pins load the leaf that they join. Where that took a leaf's far
# register past the clock slew limit, the pins on each leaf get a buffer of their
# own (macro_clock_buffer), at the cost of that buffer's delay on the macro clock.
if {$macro_clock_buffer} {
  set count 0
  dict for {leaf pins} $macro_leaves {
    set name macro_clock_[incr count]
    insert_buffer -load_pins [get_pins $pins] -buffer_cell BUFx12_ASAP7_75t_L -buffer_name $name -net_name $name
    puts "$leaf: [join $pins { }] behind $name"
  }
}

# TIMING REPAIR
# Port delays follow the mean arrival of the built tree, so the constraints are read
# again before any repair.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# The spine and sequencer inputs arrive at the mean clock with no delay of their own
# at the fast corner, so some 1,700 input registers need hold cells, above the
# repair's default cap of a fifth of the cells.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# PORT BUFFERS
# Sign-off wants a buffer of its own between every switching port and the logic.
# Ports that hold repair left bare, or whose buffer shares the net with other loads,
# get one here, after the repair, so that the spine inputs keep their hold cells as
# that buffer.
set bare 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set net [get_nets -of_objects $port]
  set direction [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
  set pins [get_pins -quiet -of_objects $net -filter "direction == $direction"]
  if {[llength $pins] == 0} { continue }
  if {[llength $pins] == 1 && [get_property [get_cells -of_objects $pins] is_buffer]} { continue }
  set name port_buffer_[incr bare]
  if {$direction eq "input"} {
    insert_buffer -net [get_full_name $net] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name $name -net_name $name
  } else {
    insert_buffer -load_pins [get_full_name $port] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name $name -net_name $name
  }
}
puts "Port buffers added: $bare"

detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew
report_wns
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $::env(DB_OUT)
