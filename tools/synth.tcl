# gatesyn tools/synth.tcl TOP OUT_DIR SDC RTL_FILES..
# Run from the project root. The top level takes slp_part as a black box, whose
# timing comes from the partition's views after layout.
lassign $argv top out_dir sdc
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir

# LIBRARIES
# SS corner. LVT comes first, so that it gives the flops and clock buffers.
# The RVT buffer library is read only for the SDC's driving cell.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libs {}
foreach vt {L SL} {
    lappend cell_libs $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
    lappend cell_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
    lappend cell_libs $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
    lappend cell_libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
    lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
lappend cell_libs $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty {*}$cell_libs
read_liberty $lib_dir/fakeram7_256x32.lib $lib_dir/fakeregfile_64x64.lib
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# Scan flops are swapped in by the layout flow, and DFFHQx4 has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}
if {[info exists ::env(SLVT_DONT_USE)]} {
    set_dont_use $::env(SLVT_DONT_USE)
}

# DESIGN
set read_options [list -top $top]
if {$top eq "slp_top"} {
    lappend read_options -blackbox slp_part
}
read_rtl {*}$read_options {*}$rtl_files

# Registers keep their names and stay even where constant or equal from reset,
# so that the sign-off comparison with the RTL pairs them all.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_thread_count 4

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS
synthesize -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/synth.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_self_check > $out_dir/self_check.txt
