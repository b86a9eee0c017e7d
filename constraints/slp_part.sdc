# The mode comes from the file that sources this one (slp_part_MODE.sdc). Read
# alone, it is the layout flow's set: functional clock, test inputs left free,
# so that repair also sees the shift paths.
if {![info exists sdc_mode]} { set sdc_mode flow }
if {![info exists sdc_drivers]} { set sdc_drivers 1 }
set sdc_shift [expr {$sdc_mode eq "shift"}]

# CORE CLOCK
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
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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
# The macros have a typical view only, so they carry twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeregfile_64x64}]

# LOADS AND DRIVERS
set_load 5 [all_outputs]
if {$sdc_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Spine, sequencer, queue, channel and BIST inputs come from registers in the
# top's band, broadcast to every column.
set top_inputs [get_ports {rst_sync seq_* sym_* chan_* bist_mode bist_q bist_c bist_we bist_addr* bist_wbit bist_rcmp bist_clr spine_x_in* spine_e_in*}]
set_input_delay {*}$outside -max 600 $top_inputs
set_input_delay {*}$outside -min 0 $top_inputs

# Slices and fail bits leave from registers to the spine register at the
# partition's own column.
set top_outputs [get_ports {spine_x_out* spine_e_out* bist_fail*}]
set_output_delay {*}$outside -max 400 $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs

# TEST INPUTS
# The flow leaves scan_en and test_mode free and times them as slow inputs of
# the core clock, so that the shift paths get hold repair too.
if {$sdc_mode eq "flow"} {
    set_input_delay {*}$outside -max 200 [get_ports {scan_en test_mode}]
    set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
}

# SCAN
set scan_budget [expr {$sdc_shift ? 5000 : 200}]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
