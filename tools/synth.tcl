# Usage: gatesyn tools/synth.tcl OUT_DIR SDC FILE_LIST
lassign $argv out_dir sdc_file file_list
set threads [expr {[info exists env(FLOW_THREADS)] ? $env(FLOW_THREADS) : 8}]
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir $out_dir/stages

# LIBRARIES AT SS
# RVT comes first so that it sets the units and gives the flops; LVT only where RVT misses.
foreach vt {RVT LVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}
read_liberty [list \
    $lib_dir/fakeram_256x128.lib \
    $lib_dir/fakeram_256x64.lib \
    $lib_dir/fakeram7_256x32.lib \
    $lib_dir/fakeregfile_64x64.lib]
read_lef [list \
    $env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    $env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set_thread_count $threads

# CELLS
# DFFHQx4 and the falling-edge flops without a twin have no scan version, so they stay out. Scan flops come
# in after the floorplan, where every DFFHQN is swapped for its SDFH twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICGx*DC* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# RTL
set files {}
foreach line [split [read [set channel [open $file_list]]] "\n"] {
    if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
close $channel
read_rtl -top bellbird $files

# REGISTERS AND CLOCK GATES
# Every register of the RTL keeps its name and polarity, so that sign-off's RTL check and the
# equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n ul_rst_n trst_n}
set_clock_gating -cells ICGx2_ASAP7_75t_R -min_bits 4

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# SYNTHESIS
# High effort also builds at medium and keeps the better netlist. With two builders it gave 0.8%
# less cell area than medium (18,322 against 18,470 um2 with the macros) and a placed setup slack of
# +43 ps, for about twice the time; max gave nothing more.
synthesize -effort high -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_hints $out_dir/hints
write_netlist $out_dir/bellbird.v
