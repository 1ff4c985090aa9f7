set platform $env(FLOW_HOME)/platforms/asap7
set flow_dir $env(FLOW_DIR)

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}

foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# DESIGN
if {[info exists env(FLOW_IN_DB)]} {
    read_db $env(FLOW_IN_DB)
} else {
    read_verilog $env(FLOW_NETLIST)
    link_design bellbird
}
read_sdc [expr {[info exists env(FLOW_SDC)] ? $env(FLOW_SDC) : "constraints/func.sdc"}]

# WIRES
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# CELLS
# SLVT stays out until a path is seen that LVT cannot close; the limit is 25% of the cells.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICGx*DC* *_SL}
