set platform $env(FLOW_HOME)/platforms/asap7
set netlist $env(READBACK_NETLIST)
set spef [expr {[info exists env(READBACK_SPEF)] ? $env(READBACK_SPEF) : ""}]
set sdc [expr {[info exists env(READBACK_SDC)] ? $env(READBACK_SDC) : ""}]
set physical [info exists env(READBACK_PHYSICAL)]
set signoff [expr {[info exists env(READBACK_SIGNOFF)] ? $env(READBACK_SIGNOFF) : ""}]
set problems {}

# ALLOWED WARNINGS
# STA-1212 is let pass because the kit's full adder (FAx1) has SN arcs related to its own output CON,
# ten in each SS library. The timer drops them and times SN from the inputs, as the flow and sign-off do.
set allowed {STA-1212}
# ORD-2011 is let pass for the physical netlist, which is linked to the LEF cells without Liberty.
if {$physical} { lappend allowed ORD-2011 }

# Runs the commands with their messages caught, prints and returns them, and counts any warning or
# error that is not allowed as a problem.
proc read_view {view commands} {
    utl::redirectStringBegin
    set failed [catch { uplevel 1 $commands } error]
    set messages [utl::redirectStringEnd]
    puts -nonewline $messages
    if {$failed} { error "READBACK FAIL: $view: $error" }
    set codes {}
    foreach {- code} [regexp -all -inline -line {^\[(?:WARNING|ERROR) (\S+)\]} $messages] {
        if {$code ni $::allowed} { dict incr codes $code }
    }
    if {[dict size $codes]} {
        lappend ::problems "$view was read with warnings ([join [lmap {code count} $codes { string cat $code " x" $count }] {, }])"
    }
    return $messages
}

foreach view [list $netlist $spef $sdc] {
    if {$view ne "" && ![file isfile $view]} { error "READBACK FAIL: no view $view" }
}

# SIGN-OFF REPORT
# Read ahead of the views, so that a missing report, figure or layout fails at once. The tolerance
# covers the SDC's rounding as written and the report's: the views are sign-off's own netlist,
# parasitics and constraints, and every capacitance 10% higher moved the slack by 5.5 ps.
set tolerance_ps 2.0
if {$signoff ne ""} {
    if {$spef eq "" || $sdc eq ""} { error "READBACK FAIL: the timing agreement needs a SPEF and an SDC" }
    if {![file isfile $signoff]} { error "READBACK FAIL: no sign-off report $signoff" }
    package require json
    set source [open $signoff]
    set report [json::json2dict [read $source]]
    close $source
    set figure $env(READBACK_FIGURE)
    set layout $env(READBACK_LAYOUT)
    if {![dict exists $report figures $figure]} { error "READBACK FAIL: $signoff has no figure $figure" }
    if {![string is double -strict [dict get $report figures $figure]]} {
        error "READBACK FAIL: $signoff gives $figure as '[dict get $report figures $figure]'"
    }
    if {![dict exists $report inputs $layout]} { error "READBACK FAIL: $signoff names no layout $layout" }
    set reference [expr {[dict get $report figures $figure] * 1e3}]
    set hash [lindex [exec sha256sum $layout] 0]
    if {[dict get $report inputs $layout] ne $hash} {
        error "READBACK FAIL: $signoff is of another layout than $layout ($hash)"
    }
}

# KIT
read_view "the kit's views" {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
        read_lef $platform/lef/$macro.lef
    }
    # The macros' timing views have no supply pins, so the physical netlist is linked to the LEF cells alone.
    if {!$physical} {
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
    }
}

# NETLIST
read_view $netlist {
    read_verilog $netlist
    link_design bellbird
}
set block [ord::get_db_block]
set classes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set class [expr {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName] -> kind] ? [string tolower $kind] :
                     [$master isBlock] ? "macro" : "logic"}]
    dict incr classes $class
    if {$physical && $class ne "macro"} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                dict incr open_supplies [$master getName]
            }
        }
    }
}
puts "READBACK netlist $netlist: [llength [$block getBTerms]] ports, [llength [$block getInsts]] instances\
    ([join [lmap {class count} $classes { string cat $count " " $class }] {, }])"
if {$physical} {
    foreach class {filler tapcell} {
        if {![dict exists $classes $class]} { lappend problems "the physical netlist has no $class cells" }
    }
    if {[info exists open_supplies]} {
        lappend problems "supply pins left open on [join [dict keys $open_supplies] {, }]"
    }
} elseif {[dict exists $classes filler] || [dict exists $classes tapcell]} {
    lappend problems "the logic netlist holds fill or tap cells"
}

# PARASITICS
# A driver may lack parasitics only where its net reaches no other pin (an unused adder carry, say).
if {$spef ne ""} {
    read_view $spef { read_spef $spef }
    set report [read_view "the annotation of $spef" { report_parasitic_annotation -report_unannotated }]
    if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
        error "READBACK FAIL: no annotation report for $spef"
    }
    read_view "the loads of the drivers without parasitics" {
        set loaded {}
        foreach line [split $report \n] {
            set name [string trim $line]
            if {$name eq "" || [string match "Found *" $name] || [string match {\[*} $name]} continue
            # A driver is a cell's output pin or an input port, such as the unread in_tkeep. An output
            # pin that no net joins, such as a full adder's unused carry, has no load: asked for its net,
            # the timer would warn (STA-0101, STA-0361).
            set pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} $name]]
            if {$pin ne ""} {
                if {[$pin net] eq "NULL"} continue
                set db_net [$block findNet [string map {\\ {}} [get_full_name [$pin net]]]]
            } else {
                set port [$block findBTerm $name]
                set db_net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
            }
            if {$db_net eq "NULL" || [llength [$db_net getITerms]] + [llength [$db_net getBTerms]] > 1} {
                lappend loaded $name
            }
        }
    }
    puts "READBACK parasitics $spef: [llength [$block getNets]] nets, $unannotated drivers without parasitics,\
        [llength $loaded] of them with a load"
    if {[llength $loaded]} { lappend problems "loaded nets without parasitics: [join [lrange $loaded 0 7] {, }]" }
}

# CONSTRAINTS
if {$sdc ne ""} {
    read_view $sdc { read_sdc $sdc }
    set clocks [lmap clock [all_clocks] { format "%s %g ps" [get_name $clock] [get_property $clock period] }]
    set commands {}
    set source [open $sdc]
    foreach line [split [read $source] \n] {
        if {[regexp {^(set_\w+|create_\w+)} $line -> command]} { dict incr commands $command }
    }
    close $source
    puts "READBACK constraints $sdc: clocks [join $clocks {, }]"
    puts "READBACK constraints $sdc: [join [lmap {command count} $commands { string cat $count " " $command }] {, }]"
    foreach clock $env(READBACK_CLOCKS) {
        if {[get_clocks -quiet $clock] eq ""} { lappend problems "$sdc defines no clock $clock" }
    }
}

# TIMING AGREEMENT
# Sign-off times with on-chip variation and with recovery and clock-gating checks on.
if {$signoff ne ""} {
    read_view "the timing of $sdc" {
        set_operating_conditions -analysis_type on_chip_variation
        set ::sta_recovery_removal_checks_enabled 1
        set ::sta_gated_clock_checks_enabled 1
        set slack [expr {[sta::worst_slack_cmd max] * 1e12}]
        set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
        set from [get_full_name [get_property $path startpoint]]
        set to [get_full_name [get_property $path endpoint]]
    }
    set difference [expr {$slack - $reference}]
    puts [format "READBACK timing %s: worst setup slack %.1f ps from %s to %s; sign-off's %s %.1f ps (%s); difference %+.1f ps" \
        $sdc $slack $from $to $figure $reference $signoff $difference]
    if {abs($difference) > $tolerance_ps} {
        lappend problems [format "the views' worst setup slack is %+.1f ps off sign-off's, beyond %.1f ps" $difference $tolerance_ps]
    }
}

# VERDICT
foreach problem $problems { puts "READBACK problem: $problem" }
if {[llength $problems]} {
    puts "READBACK FAIL: [llength $problems] problems"
    exit 1
}
puts "READBACK PASS: [join [concat $netlist $spef $sdc $signoff] {, }]"
