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
repair_clock_inverters
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx16f_ASAP7_75t_L -max_skew 30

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
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 4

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
