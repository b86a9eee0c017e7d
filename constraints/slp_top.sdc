# The mode comes from the file that sources this one (slp_top_MODE.sdc). Read
# alone, it is the layout flow's set: functional clocks, test inputs left free.
if {![info exists sdc_mode]} { set sdc_mode flow }
if {![info exists sdc_drivers]} { set sdc_drivers 1 }
set sdc_shift [expr {$sdc_mode eq "shift"}]

# CLOCKS
# In shift the three trees run one 10 ns waveform as one synchronous family, so
# that every chain crossing between trees through a lockup latch is timed.
# The core period is the speed grade's: CORE_PERIOD_PS in the environment, which
# make sets for a grade's flow and the grade's sign-off modes set as a variable,
# else the base grade's 941.176 ps (1.0625 GHz).
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
    if {![string is double -strict $core_period] || $core_period <= 0} {
        error "CORE_PERIOD_PS is not a period in ps: $core_period"
    }
} else {
    set core_period 941.176
}
set clk_period [expr {$sdc_shift ? 10000.0 : $core_period}]
set cfg_period [expr {$sdc_shift ? 10000.0 : 8000.0}]
set tck_period [expr {$sdc_shift ? 10000.0 : 20000.0}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# scan_en and test_mode are static pins of the tester, held by case analysis in
# every mode so that each mode times only the paths that run in it.
if {$sdc_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} elseif {$sdc_mode eq "capture"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} elseif {$sdc_mode eq "mbist"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# LOADS AND DRIVERS
set_load 5 [all_outputs]
set_load 10 [get_ports m_axis_t*]
if {$sdc_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl

# SYMBOL STREAM
set outside [at_mean_arrival clk]
set symbol_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$outside -max 380 $symbol_inputs
set_input_delay {*}$outside -min 0 $symbol_inputs
set_output_delay {*}$outside -max 380 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# OUTPUT STREAM
set_input_delay {*}$outside -max 420 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]
set output_ports [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$outside -max 420 $output_ports
set_output_delay {*}$outside -min 0 $output_ports

# CORE RESET
# rst_n changes at any time and enters the synchronizer as data, so it is
# bounded to one core period from the pin in place of a clocked budget, with no
# hold check, as a crossing. The bound also covers its gating of the stream
# ports. The input delay only gives the synchronizer's first flop an arrival.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# REGISTER PORT
set outside [at_mean_arrival cfg_clk]
set register_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_input_delay {*}$outside -max 4000 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set register_outputs [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$outside -max 4000 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# cfg_rst_n enters its own synchronizer on cfg_clk, so it is bounded to one
# register-port period from the pin.
set_input_delay 0 -clock cfg_clk [get_ports cfg_rst_n]
set_max_delay $cfg_period -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# TAP
# trst_n resets the TAP without a synchronizer, so its release is clocked by tck
# and checked by recovery and removal.
set tap_budget [expr {$sdc_shift ? 5000 : 10000}]
set outside [at_mean_arrival tck]
set tap_inputs [get_ports {tms tdi trst_n}]
set_input_delay {*}$outside -max $tap_budget $tap_inputs
set_input_delay {*}$outside -min 0 $tap_inputs
set_output_delay {*}$outside -max $tap_budget [get_ports tdo]
set_output_delay {*}$outside -min 0 [get_ports tdo]

# TEST INPUTS
# The flow leaves scan_en free and times it as an input of the core clock, so
# that the shift paths get hold repair too. It is given the whole period, since
# no mode switches it at speed; with 200 ps of input delay the setup repair spent
# SLVT and buffers on the enable's tree into the partitions, which it could not
# close (-75 ps), and the top's registers read 23 ps less setup (runs/hold_1.rst).
# test_mode only bypasses the reset synchronizers, and the resets gate the
# register port's outputs on cfg_clk, so the flow holds it at 0 rather than time
# it as a core input into that domain; the capture mode times the bypass.
if {$sdc_mode eq "flow"} {
    set outside [at_mean_arrival clk]
    set_input_delay {*}$outside -max 0 [get_ports scan_en]
    set_input_delay {*}$outside -min 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# SCAN
# Outside shift nothing samples the chain outputs. Each chain ends on a
# partition's last flop and a buffer, and keeps the scan inputs' 200 ps there,
# so that no path is left untimed.
set scan_budget [expr {$sdc_shift ? 5000 : 200}]
set scan_out_budget [expr {$sdc_shift ? 5000 : 200}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_out_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# The layout flow asks 6 ps more hold of the scan inputs than sign-off does. With
# the route's repair margin of 12 ps their paths came out of detailed routing 1.6
# ps short at FF, where paths between registers lose about 4 ps of the margin
# (runs/hold_1.rst).
if {$sdc_mode eq "flow"} {
    set_input_delay {*}$outside -min -6 [get_ports scan_in*]
}

# CROSSINGS
# Outside shift the three clocks are asynchronous. Each crossing is bounded to
# one core period, so that held address, data and status words settle before
# the synchronized request or done that qualifies them. Hold is not timed
# across them, because the synchronizers take any phase.
if {!$sdc_shift} {
    # Register port request, address and data into the core
    set_max_delay -ignore_clock_latency $clk_period -from [get_clocks cfg_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

    # Core acknowledge and read data back to the register port
    set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks cfg_clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

    # BIST run bit from the TAP into the core
    set_max_delay -ignore_clock_latency $clk_period -from [get_clocks tck] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

    # BIST done and fail bits back to the TAP
    set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks tck]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
} else {
    # In shift the chains cross between trees through lockup latches into scan
    # inputs, and those keep their hold checks. The functional crossings end on D
    # pins, which scan_en holds deselected, and their synchronizers take any
    # phase, so they keep the other modes' bound of one core period instead.
    foreach {launch capture} {cfg_clk clk clk cfg_clk tck clk clk tck} {
        set data_pins [get_pins -of_objects [all_registers -clock $capture -edge_triggered] \
            -filter "lib_pin_name == D"]
        set_max_delay -ignore_clock_latency $core_period -from [get_clocks $launch] -to $data_pins
        set_false_path -hold -from [get_clocks $launch] -to $data_pins
    }
}
