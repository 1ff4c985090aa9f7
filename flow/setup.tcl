set platform $env(FLOW_HOME)/platforms/asap7
set flow_dir $env(FLOW_DIR)
source tools/stage_check.tcl

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}

# A stage that repairs hold sets flow_corners to {SS FF} before sourcing this file; the others time SS.
if {![info exists flow_corners]} { set flow_corners SS }
if {[llength $flow_corners] > 1} { define_corners {*}[string tolower $flow_corners] }
foreach corner $flow_corners {
    set scene [expr {[llength $flow_corners] > 1 ? [list -corner [string tolower $corner]] : {}}]
    foreach vt {RVT LVT SLVT} {
        read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    }
    # The macros have typical views only. A library name is read once, so a second corner reads a
    # run-time copy under its own name.
    foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
        set view $platform/lib/NLDM/$macro.lib
        if {$corner ne [lindex $flow_corners 0]} {
            file mkdir $flow_dir/libs
            set source [open $view]
            set text [read $source]
            close $source
            set view $flow_dir/libs/${macro}_$corner.lib
            set copy [open $view w]
            puts -nonewline $copy [regsub "library\\($macro\\)" $text "library(${macro}_$corner)"]
            close $copy
        }
        read_liberty {*}$scene $view
    }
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
