set flow_corners {SS FF}
source flow/setup.tcl
source flow/clock_arrival.tcl
stage_check placement

# LIMITS
# The specification's, in ps; the environment can tighten them to see the report fail.
set insertion_limit [expr {[info exists env(CLOCK_INSERTION_LIMIT)] ? $env(CLOCK_INSERTION_LIMIT) : 350.0}]
set skew_limit [expr {[info exists env(CLOCK_SKEW_LIMIT)] ? $env(CLOCK_SKEW_LIMIT) : 80.0}]
set port_limit [expr {[info exists env(CLOCK_PORT_LIMIT)] ? $env(CLOCK_PORT_LIMIT) : 25.0}]

set_propagated_clock [all_clocks]
if {[info exists env(CLOCK_EXTRACTED)]} {
    # The routed database: M8 and M9 get the extraction rules' resistance, as in the route stage.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} elseif {[info exists env(CLOCK_ROUTED)]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# LATENCIES
# Insertion and skew cover the core clock's registers and macro clock pins; the port registers of
# every clock are held to that clock's mean, which leaves macros out.
set port_pins {}
foreach pin [port_register_pins] { dict set port_pins $pin 1 }
set rows {}
set misses {}
foreach clock {clk ul_clk tck} {
    set sinks [clock_sinks $clock]
    if {![dict size $sinks]} { lappend misses "$clock reaches no register" }
    foreach corner {ss ff} {
        set mean [clock_mean $clock $corner $sinks]
        set latest -1e9
        set low 1e9
        set high -1e9
        set ports 0
        set worst 0.0
        set worst_pin ""
        dict for {pin edge} $sinks {
            set latency [clock_latency $pin $clock $edge $corner]
            set latest [expr {max($latest, [lindex $latency 1])}]
            set low [expr {min($low, [middle $latency])}]
            set high [expr {max($high, [middle $latency])}]
            if {![dict exists $port_pins $pin]} continue
            incr ports
            set offset [expr {[middle $latency] - $mean}]
            if {abs($offset) > abs($worst)} {
                set worst $offset
                set worst_pin $pin
            }
            if {abs($offset) > $port_limit} {
                lappend misses [format "%s %s port register %s at %+.1f ps from the mean, limit %.0f" \
                    $clock $corner $pin $offset $port_limit]
            }
        }
        set skew [expr {$high - $low}]
        if {$clock eq "clk" && $latest > $insertion_limit} {
            lappend misses [format "clk %s insertion %.1f ps, limit %.0f" $corner $latest $insertion_limit]
        }
        if {$clock eq "clk" && $skew > $skew_limit} {
            lappend misses [format "clk %s skew %.1f ps, limit %.0f" $corner $skew $skew_limit]
        }
        lappend rows [list $clock $corner [dict size $sinks] $latest $low $high $skew $mean $ports $worst $worst_pin]
    }
}

# REPORT
puts "CLOCK REPORT [file tail $env(FLOW_IN_DB)]: insertion at most $insertion_limit ps and skew at most $skew_limit ps\
    (clk), port registers within $port_limit ps of the mean (all clocks)"
puts [format "%-7s %-6s %6s %10s %8s %8s %7s %7s %6s %10s  %s" clock corner sinks insertion earliest latest \
    skew mean ports worst_port register]
foreach row $rows {
    lassign $row clock corner count latest low high skew mean ports worst pin
    puts [format "%-7s %-6s %6d %10.1f %8.1f %8.1f %7.1f %7.1f %6d %+10.1f  %s" $clock $corner $count $latest \
        $low $high $skew $mean $ports $worst $pin]
}
foreach miss [lrange $misses 0 19] { puts "MISS $miss" }
if {[llength $misses] > 20} { puts "MISS [expr {[llength $misses] - 20}] more" }
if {[llength $misses]} {
    puts "CLOCK REPORT FAILED: [llength $misses] misses"
    exit 1
}
puts "CLOCK REPORT PASSED"
