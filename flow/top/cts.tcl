source [file join [file dirname [info script]] .. settings top_cts.tcl]

# LIBRARIES AND DESIGN
# The partitions' timing views carry their clock insertion delay, which the tree
# builder balances the top's own registers against.
define_corners ss ff
foreach lib $::env(LIBS_SS) { read_liberty -corner ss $lib }
foreach lib $::env(LIBS_FF) { read_liberty -corner ff $lib }
read_db $::env(DB_IN)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(THREADS)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}
set_wire_rc -clock -layer M5

# TREE
# The tree is built for balance alone (-no_timing). Built for timing, it spent skew
# on setup: the clock gates' branches (the scaler's gain_held and x_held, the output
# FIFO) came 6 to 8 ps after the registers that feed them, and the partitions' clock
# pins 22 ps apart, and the hold repair then padded those paths with buffers that
# later changes to the tree left with over 40 ps of slack.
repair_clock_inverters
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx16f_ASAP7_75t_L -max_skew 30 -no_timing

# PARTITION CLOCK PINS
# The tree builder balances a partition's clock pin by the clock-tree-path arcs of
# its timing model, which give only the earliest and the latest clock pin inside,
# macros included: the partitions' flops came out 16 to 29 ps before the top's
# registers, and 22 ps apart. Each partition's views carry the mean latency of its
# flops, and each clock pin gets delay cells while its late arrival at SS plus that
# latency falls short of the mean late arrival at the top's registers plus
# align_offset. Each step tries every cell of the list and keeps the one that
# leaves the pin nearest the aim, and none if no cell brings it nearer. With both
# corners loaded, a pin's latest arrival is that of SS.
# The block's flops spread from 6 ps before their mean to 25 ps after it, the
# top's registers some 12 ps either side of theirs, so the skew over all flops is
# least with the block's mean 6 to 10 ps before the top's; further before, hold
# from the partitions into the spine suffers. Aims of 0, -6 and -10 ps read 39.4,
# 36.5 and 44.6 ps of skew and +10.0, +6.5 and +1.1 ps of hold at FF after routing
# (runs/tree_1.rst).
source $::env(PART_CLOCK)
set block_late [dict get $block_clock(slp_part,SS) late_mean]
set align_cells {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set align_offset -6.0
proc flops_off {pin} {
  global top_mean block_late align_offset
  return [expr {[get_property $pin arrival_max_rise] + $block_late - $top_mean - $align_offset}]
}
# Inserts one delay cell before a partition's clock pin and returns the new instance.
proc add_delay_cell {name cell index} {
  set before [get_cells -quiet clkalign_${name}*]
  insert_buffer -load_pins $name/clk -buffer_cell $cell -buffer_name clkalign_${name}_$index \
    -net_name clkalign_${name}_$index
  set added {}
  foreach instance [get_cells -quiet clkalign_${name}*] {
    if {[lsearch -exact $before $instance] < 0} { lappend added $instance }
  }
  if {[llength $added] != 1} { error "delay cell for $name not found after insert_buffer" }
  estimate_parasitics -placement
  return [lindex $added 0]
}
estimate_parasitics -placement
set top_late {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "slp_part"} { continue }
  lappend top_late [get_property $pin arrival_max_rise]
}
set top_mean [expr {[tcl::mathop::+ {*}$top_late] / double([llength $top_late])}]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set name [$inst getName]
  set pin [get_pins $name/clk]
  set cells {}
  set off [flops_off $pin]
  set first $off
  while {[llength $cells] < 6 && $off < 0} {
    set best {}
    set best_off $off
    foreach cell $align_cells {
      set instance [add_delay_cell $name $cell [llength $cells]]
      set after [flops_off $pin]
      remove_buffers $instance
      estimate_parasitics -placement
      if {abs($after) < abs($best_off)} {
        set best $cell
        set best_off $after
      }
    }
    if {$best eq ""} { break }
    # Repairs size and remove cells put in by hand unless these are dont_touch.
    set_dont_touch [add_delay_cell $name $best [llength $cells]]
    lappend cells [string map {_ASAP7_75t_L ""} $best]
    set off [flops_off $pin]
  }
  puts [format "Partition %s: flops %.1f ps from the top's mean at SS, %.1f after delay cells {%s}" \
    $name $first $off $cells]
}

# SMALL CLOCKS
# A clock of ten registers or fewer can be left without any tree cell, and its port
# then drives the registers straight. Such a clock gets one root buffer here.
set block [ord::get_db_block]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [$block findNet [get_full_name $source]]
    if {$net eq "NULL"} { continue }
    set buffered 0
    foreach iterm [$net getITerms] {
      if {[string match "BUF*" [[[$iterm getInst] getMaster] getName]]} { set buffered 1 }
    }
    if {!$buffered} {
      set name [$net getName]
      insert_buffer -net $name -buffer_cell BUFx16f_ASAP7_75t_L \
        -buffer_name clkroot_$name -net_name clkroot_$name
      puts "Clock $name had no tree: root buffer inserted"
    }
  }
}

# TIMING REPAIR
# Hold repair pads only the ends that miss its margin (-hold_missed_only). Without
# it the repair also padded ends that met, and in 1.1 2,888 hold buffers sat on
# paths with 40 ps or more of hold slack at both corners. The margin covers what
# sign-off's extraction reads worse than the estimates, some 2 to 4 ps between
# registers: with the chains grouped by clock gate, 12 and 10 ps gave +8.3 and
# +8.6 ps of hold at FF and 1,627 and 1,189 hold buffers (runs/hold_1.rst). Each
# hold cell adds 11 to 19 ps at FF, so a path that misses by a little ends well
# above the margin. Setup repair aims 60 ps past the clock: with 30 ps the top
# came out with less setup (+25.6 against +48.7 ps) and more hold buffers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -hold_missed_only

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
