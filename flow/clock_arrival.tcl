# Clock latency at register and macro clock pins, read from the timer's arrivals at one corner. A
# latency is the middle of the early and late arrival of the active edge, less that edge's time at the
# source; derates are in both.

# Clock pins of a clock's edge-triggered registers and macros, each with the source edge that triggers
# it. Clock gates are no sinks.
proc clock_sinks {clock} {
    set sinks {}
    foreach {edge option} {rise -rise_clock fall -fall_clock} {
        foreach pin [all_registers $option [get_clocks $clock] -edge_triggered -clock_pins] {
            set cell [get_property [get_property $pin instance] ref_name]
            if {[string match ICG* $cell]} continue
            dict set sinks [get_full_name $pin] $edge
        }
    }
    return $sinks
}

# {early late} in ps of one pin, or an error where the timer gives no arrival of the edge.
proc clock_latency {pin clock edge corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 [get_pins $pin] }
    set mark [expr {$edge eq "rise" ? "\\^" : "v"}]
    set pattern "\\($clock $mark\\) r (\\S+):(\\S+) f (\\S+):(\\S+)"
    if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
        error "clock: no arrival of $clock $edge at $pin in $corner"
    }
    set early [expr {$edge eq "rise" ? $rise_early : $fall_early}]
    set late [expr {$edge eq "rise" ? $rise_late : $fall_late}]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "clock: no arrival of $clock $edge at $pin in $corner"
    }
    # Every clock has the default waveform, so a fall leaves the source at half the period.
    set source [expr {$edge eq "rise" ? 0.0 : [get_property [get_clocks $clock] period] / 2.0}]
    list [expr {$early - $source}] [expr {$late - $source}]
}

proc middle {pair} { expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0} }

# Mean latency of a clock's registers at one corner, macros left out.
proc clock_mean {clock corner sinks} {
    set sum 0.0
    set count 0
    dict for {pin edge} $sinks {
        if {[get_property [get_property [get_pins $pin] instance] is_macro]} continue
        set sum [expr {$sum + [middle [clock_latency $pin $clock $edge $corner]]}]
        incr count
    }
    if {!$count} { error "clock: $clock reaches no register" }
    expr {$sum / $count}
}

# Clock pins of the registers that a port's paths start or end at, in the mode whose constraints are read.
proc port_register_pins {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $clock_ports} { lappend inputs $port }
    }
    set ends [concat \
        [get_fanout -from $inputs -endpoints_only] \
        [get_fanin -to [all_outputs] -startpoints_only]]
    set pins {}
    foreach end $ends {
        if {[get_property $end is_port]} continue
        foreach pin [get_pins -quiet -of_objects [get_property $end instance] -filter "is_register_clock == 1"] {
            dict set pins [get_full_name $pin] 1
        }
    }
    dict keys $pins
}
