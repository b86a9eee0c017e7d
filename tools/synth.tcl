# gatesyn tools/synth.tcl TOP OUT_DIR SDC UNITS BORDERS RTL_FILES..
# Run from the project root. The top level takes slp_part as a black box, whose
# timing comes from the partition's views after layout.
# UNITS is a file that lists the modules whose borders stay (one a line, # for
# comments). BORDERS is "-" for a release build, or the borders.txt of the release's
# build for an ECO build: each unit then keeps the times and loads at its ports that
# the release's build had, so that a patch to one unit rebuilds that unit alone.
lassign $argv top out_dir sdc units_file borders
set rtl_files [lrange $argv 5 end]
file mkdir $out_dir
set units {}
set stream [open $units_file]
foreach line [split [read $stream] \n] {
    set line [string trim [regsub {#.*} $line {}]]
    if {$line ne ""} { lappend units $line }
}
close $stream
if {![llength $units]} { error "no units listed in $units_file" }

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
# The kit's only full adder, FAx1, drives its carry too weakly for the next stage's
# carry input. At the top, every carry of the scaler's product sums then took a
# buffer in layout, which doubled the chain (12 adders and 11 buffers, 790 ps)
# where synthesis had counted it met (runs/hold_1.rst). The top's sums are built
# of sized XOR and majority gates instead. The partition keeps FAx1, whose sums
# meet with 33 ps to spare.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}
if {$top eq "slp_top"} {
    lappend dont_use FAx1_ASAP7*
}
set_dont_use $dont_use
if {[info exists ::env(SLVT_DONT_USE)]} {
    set_dont_use $::env(SLVT_DONT_USE)
}

# DESIGN
set read_options [list -top $top]
if {$top eq "slp_top"} {
    lappend read_options -blackbox slp_part
}
# Each unit is built once with the ports of its text, and nothing passes its
# borders, so that the netlist of one unit does not follow the logic of another.
set_keep_hierarchy -ports {*}$units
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
# Effort high wins back most of the area that the kept borders cost at medium.
set options [list -effort high -stages $out_dir/stages]
if {$borders ne "-"} { lappend options -borders $borders }
synthesize {*}$options

# RESULTS
# One flat module, with each cell's name led by the path of its unit.
write_netlist -flat -paths $out_dir/synth.v
report_results > $out_dir/results.txt
report_borders > $out_dir/borders.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_self_check > $out_dir/self_check.txt
