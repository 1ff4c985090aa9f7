# One session a corner: with several corners loaded, a timing view takes the slow clock-to-output at
# the fast corner too.
set corner $env(HANDOFF_CORNER)
set flow_corners [list $corner]
set ::clock_tree_built 1
set ::timing_view 1
source flow/setup.tcl
set out $env(HANDOFF_DIR)
set name [string tolower $corner]

# PARASITICS
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# VIEWS
write_timing_model -library_name bellbird_$name $out/bellbird_$name.lib
if {$corner eq "SS"} {
    write_spef $out/bellbird.spef
    write_abstract_lef $out/bellbird.lef
    write_sdc $out/bellbird_func.sdc
}
