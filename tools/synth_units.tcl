# Usage: gatesyn tools/synth_units.tcl OUT_DIR SDC FILE_LIST
# The committed synthesis script, run unchanged but for the units' modules kept whole, so that
# report_cell_usage counts each unit apart. Kept borders stop optimization across them, so the totals
# come out a little above the flat run's.
set unit_modules {
    ingress_packer payload_store descriptor_pool bearer_state grant_scheduler pdu_builder output_stage
    release_engine status_parser retx_list status_ingress status_fifo mbist_ctrl jtag_tap
}

# A unit whose file the RTL does not have (the release engine before the output-rate change) is left out,
# because an unknown module name stops set_keep_hierarchy.
rename read_rtl read_rtl_flat
proc read_rtl {args} {
    set files [lindex $args end]
    set kept {}
    foreach module $::unit_modules {
        if {[lsearch -glob $files */$module.sv] >= 0} { lappend kept $module }
    }
    set_keep_hierarchy $kept
    read_rtl_flat {*}$args
}

source [file join [file dirname [info script]] synth.tcl]
