# One session a corner: with several corners loaded, a timing view takes the slow clock-to-output at
# the fast corner too. The SS session writes the abstract as well.
set corner $env(HANDOFF_CORNER)
set flow_corners [list $corner]
set ::clock_tree_built 1
set ::timing_view 1
source flow/setup.tcl
set out $env(HANDOFF_DIR)
set name [string tolower $corner]

# PARASITICS
# Sign-off's own extraction, not this tool's, whose wires came out about 10% heavier.
read_spef $env(HANDOFF_SPEF)

# TIMING VIEW
write_timing_model -library_name bellbird_$name $out/bellbird_$name.lib

# ABSTRACT
# The writer blocks every layer in use over the whole block and gives the supplies their M9 block
# pins alone. Signals use M1 to M7 only, so the blockages stay on those layers, and the supply pins
# take every strap of the M8 and M9 mesh, where the SoC's grid lands.
if {$corner eq "SS"} {
    set raw $flow_dir/bellbird_abstract.lef
    write_abstract_lef -bloat_occupied_layers $raw

    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set supplies {}
    foreach net [$block getNets] {
        set use [$net getSigType]
        if {$use ni {POWER GROUND}} continue
        dict set supplies [$net getName] $use
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                if {$layer ni {M8 M9}} continue
                lappend straps([$net getName],$layer) [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                    format %.4f [expr {$value / $micron}]
                }]
            }
        }
    }
    dict for {supply use} $supplies {
        foreach layer {M8 M9} {
            if {![info exists straps($supply,$layer)]} { error "abstract: $supply has no strap on $layer" }
        }
    }
    set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]

    set source [open $raw]
    set lef [open $out/bellbird.lef w]
    set pin ""
    set skip_to ""
    set obstruction 0
    set keep 1
    foreach line [split [string trimright [read $source] \n] \n] {
        if {$skip_to ne ""} {
            if {$line eq $skip_to} { set skip_to "" }
            continue
        }
        if {[regexp {^  PIN (\S+)} $line -> pin] && [dict exists $supplies $pin]} {
            puts $lef "$line\n    DIRECTION INOUT ;\n    USE [dict get $supplies $pin] ;\n    PORT"
            foreach layer {M8 M9} {
                puts $lef "      LAYER $layer ;"
                foreach rect $straps($pin,$layer) { puts $lef "        RECT  $rect ;" }
            }
            puts $lef "    END\n  END $pin"
            set skip_to "  END $pin"
            continue
        }
        if {$pin in $clock_ports && [string trim $line] eq "USE SIGNAL ;"} { set line "    USE CLOCK ;" }
        if {$line eq "  OBS"} { set obstruction 1 }
        if {$obstruction && [regexp {^    LAYER (\S+) ;} $line -> layer]} {
            set keep [expr {$layer in {M1 M2 M3 M4 M5 M6 M7}}]
        }
        if {$obstruction && $line eq "  END"} {
            set obstruction 0
            set keep 1
        }
        if {$keep} { puts $lef $line }
    }
    close $source
    close $lef
    puts "ABSTRACT [dict size $supplies] supply pins on M8 and M9, clock pins [join $clock_ports {, }], blockages on M1 to M7"
}
