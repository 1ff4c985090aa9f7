set platform $env(FLOW_HOME)/platforms/asap7
set lef $env(READBACK_LEF)
set liberty $env(READBACK_LIBERTY)
set netlist $env(READBACK_NETLIST)
set clocks $env(READBACK_CLOCKS)
set work $env(READBACK_DIR)
set problems {}

foreach view [list $lef $liberty $netlist] {
    if {![file isfile $view]} { error "READBACK FAIL: no view $view" }
}

# PORTS OF THE NETLIST
# The port declarations of the handed-off netlist, bit by bit, end at its first wire.
set ports {}
set declarations {}
set source [open $netlist]
while {[gets $source line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction msb lsb name]} {
        lappend declarations $direction [expr {$msb eq "" ? "" : "\[$msb:$lsb\]"}] $name
        if {$msb eq ""} {
            dict set ports $name $direction
        } else {
            for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                dict set ports "$name\[$bit\]" $direction
            }
        }
    } elseif {[dict size $ports] && [regexp {^\s*(wire|\w+\s+\S+\s*\()} $line]} {
        break
    }
}
close $source
if {![dict size $ports]} { error "READBACK FAIL: no port declarations in $netlist" }

# WRAPPER
# The block stands as one instance in a top of its own, every port joined to a top port of its name.
file mkdir $work
set wrapper $work/bellbird_readback.v
set out [open $wrapper w]
set names [lmap {direction range name} $declarations { set name }]
puts $out "module bellbird_readback ([join $names {, }]);"
foreach {direction range name} $declarations { puts $out "  $direction $range $name;" }
puts $out "  bellbird u_block ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
puts $out "endmodule"
close $out

# VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
utl::redirectStringBegin
set failed [catch {
    read_lef $lef
    read_liberty $liberty
    read_verilog $wrapper
    link_design bellbird_readback
} error]
set messages [utl::redirectStringEnd]
puts -nonewline $messages
if {$failed} { error "READBACK FAIL: $error" }
if {[regexp {\[(WARNING|ERROR)} $messages]} { lappend problems "the views were read and linked with warnings" }

# ABSTRACT
set master [[ord::get_db] findMaster bellbird]
if {$master eq "NULL"} { error "READBACK FAIL: $lef has no macro bellbird" }
set micron [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
set width [$master getWidth]
set height [$master getHeight]
puts [format "READBACK abstract %s: class %s, %.3f x %.3f um" $lef [$master getType] \
    [expr {$width / $micron}] [expr {$height / $micron}]]
if {[$master getType] ne "BLOCK"} { lappend problems "the abstract is of class [$master getType], not BLOCK" }

set supplies {}
set pins {}
foreach mterm [$master getMTerms] {
    set pin [$mterm getName]
    set use [$mterm getSigType]
    set layers {}
    set sides {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni $layers} { lappend layers $layer }
            if {[$box xMin] == 0} { lappend sides west }
            if {[$box xMax] == $width} { lappend sides east }
            if {[$box yMin] == 0} { lappend sides south }
            if {[$box yMax] == $height} { lappend sides north }
        }
    }
    if {$use in {POWER GROUND}} {
        dict set supplies $pin $use
        puts "READBACK supply pin $pin ([string tolower $use]) on [join [lsort $layers] {, }]"
        if {[lsort $layers] ne {M8 M9}} { lappend problems "supply pin $pin is on [join [lsort $layers] {, }], not on M8 and M9" }
        continue
    }
    dict set pins $pin 1
    if {![dict exists $ports $pin]} {
        lappend problems "pin $pin of the abstract is no port of the netlist"
        continue
    }
    if {[string tolower [$mterm getIoType]] ne [dict get $ports $pin]} {
        lappend problems "pin $pin is [string tolower [$mterm getIoType]] in the abstract, [dict get $ports $pin] in the netlist"
    }
    set sides [lsort -unique $sides]
    if {[llength $sides] != 1} {
        lappend problems "pin $pin lies on [expr {[llength $sides] ? [join $sides { and }] : {no edge}}]"
        continue
    }
    set key "[lindex $sides 0] [join [lsort $layers] +]"
    dict lappend edges $key [regsub {\[\d+\]$} $pin {}]
    if {$use eq "CLOCK"} { lappend clock_pins $pin }
}
foreach supply {POWER GROUND} {
    if {$supply ni [dict values $supplies]} { lappend problems "the abstract has no [string tolower $supply] pin" }
}
dict for {pin direction} $ports {
    if {![dict exists $pins $pin]} { lappend problems "port $pin of the netlist has no pin in the abstract" }
}
foreach key [lsort [dict keys $edges]] {
    set groups [lsort -unique [dict get $edges $key]]
    puts "READBACK pins $key: [llength [dict get $edges $key]] ([join $groups {, }])"
}
if {[info exists clock_pins]} { puts "READBACK clock pins: [join $clock_pins {, }]" }

set blocked {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer ni $blocked} { lappend blocked $layer }
}
puts "READBACK blockages on [join $blocked {, }]"
if {[lsort $blocked] ne {M1 M2 M3 M4 M5 M6 M7}} { lappend problems "blockages on [join $blocked {, }], not on M1 to M7" }

# TIMING VIEW
set cell [lindex [get_lib_cells -quiet */bellbird] 0]
if {$cell eq ""} { error "READBACK FAIL: $liberty has no cell bellbird" }
puts "READBACK timing view [get_name [$cell liberty_library]]: [llength [$cell timing_arc_sets]] arcs"
dict for {pin direction} $ports {
    set port [$cell find_liberty_port $pin]
    if {$port eq "NULL" || $port eq ""} {
        lappend problems "port $pin of the netlist is not in the timing view"
    } elseif {[get_property $port direction] ne $direction} {
        lappend problems "port $pin is [get_property $port direction] in the timing view, $direction in the netlist"
    }
}
set timed {}
foreach arcs [$cell timing_arc_sets] {
    if {"NULL" in [list [$arcs from] [$arcs to]]} continue
    set from [[$arcs from] name]
    set to [[$arcs to] name]
    set role [$arcs role]
    if {$from ni $clocks || $to in $clocks} continue
    switch -- $role {
        setup - hold - recovery - removal { dict set checks $from $to 1 }
        "Reg Clk to Q" { dict set outputs $from $to 1 }
        default continue
    }
    dict set timed $to 1
}
foreach clock $clocks {
    set inputs [expr {[info exists checks] && [dict exists $checks $clock] ? [dict keys [dict get $checks $clock]] : {}}]
    set driven [expr {[info exists outputs] && [dict exists $outputs $clock] ? [dict keys [dict get $outputs $clock]] : {}}]
    set inputs_shown [lsort -unique [lmap pin $inputs { regsub {\[\d+\]$} $pin {} }]]
    set driven_shown [lsort -unique [lmap pin $driven { regsub {\[\d+\]$} $pin {} }]]
    puts "READBACK related pin $clock: checks on [llength $inputs] inputs ([join $inputs_shown {, }]),\
        arcs to [llength $driven] outputs ([join $driven_shown {, }])"
    if {![llength $inputs]} { lappend problems "no input check is related to $clock" }
    if {![llength $driven]} { lappend problems "no output arc is related to $clock" }
}
set untimed {}
dict for {pin direction} $ports {
    if {![dict exists $timed $pin] && $pin ni $clocks} { lappend untimed [regsub {\[\d+\]$} $pin {}] }
}
puts "READBACK ports without a clocked arc: [join [lsort -unique $untimed] {, }]"

# VERDICT
foreach problem $problems { puts "READBACK problem: $problem" }
if {[llength $problems]} {
    puts "READBACK FAIL: [llength $problems] problems in $lef and $liberty"
    exit 1
}
puts "READBACK PASS: [dict size $ports] ports in the netlist, the abstract and the timing view"
