source flow/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

source flow/scan_clock.tcl

# FIRST-LEVEL BRANCHES
# The core tree splits at the centre channel into the west region, the channel and the east region, so
# the channel's edges (the inner edges of the two bank pairs) part the branches.
set channel_left 1e9
set channel_right -1e9
foreach inst [$block getInsts] {
    if {![string match u_store?u_bank?.u_macro [$inst getName]]} continue
    set box [$inst getBBox]
    set bank [string index [$inst getName] end-8]
    if {$bank == 1} { set channel_left [expr {[$box xMax] / double($dbu)}] }
    if {$bank == 2} { set channel_right [expr {[$box xMin] / double($dbu)}] }
}
if {$channel_left > $channel_right} { error "scan: banks 1 and 2 not found" }

# FLOPS BY DOMAIN AND PLACE
# Each flop gets its clock port and branch; clk flops in the three regions are separate branches.
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock eq "clk"} {
        set region [expr {$x < $channel_left ? 0 : ($x < $channel_right ? 1 : 2)}]
    } else {
        set region 3
    }
    lappend flops [list $inst $clock $region $x $y]
}

# ORDER
# A serpentine in 10 um bands: the west region from south to north, the channel back down, the east
# region up again, and the uplink flops last, so each chain holds neighbours and changes branch or
# clock rarely. Tcl's sort is stable, so sorting along the band and then by band gives the serpentine.
set band 10.0
set ordered {}
foreach region {0 1 2 3} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst clock flop_region x y
        if {$flop_region != $region} continue
        set row [expr {int($y / $band)}]
        if {$region == 1} { set row [expr {1000 - $row}] }
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $flop]
    }
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
}
set total [llength $ordered]

# SYNCHRONIZER FIRST STAGES
# A chain may not end on a flop whose D comes from another clock or a port, straight or through a few
# gates: a reset synchronizer's first stage takes its pin through the AND that couples the two resets.
proc first_stage {flop} {
    set inst [lindex $flop 0]
    return [foreign_cone [[$inst findITerm D] getNet] [lindex $flop 1] 4]
}

proc foreign_cone {net clock depth} {
    if {$net eq "NULL"} { return 0 }
    if {[llength [$net getBTerms]]} { return 1 }
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL"} { return 0 }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master] || [string match DFF* $master]} {
        return [expr {[clock_port [$driver findITerm CLK]] ne $clock}]
    }
    if {$depth == 0} { return 0 }
    foreach iterm [$driver getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[foreign_cone [$iterm getNet] $clock [expr {$depth - 1}]]} { return 1 }
    }
    return 0
}

# CHAINS
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set lockups 0
set report [open $flow_dir/reports/scan_chains.txt w]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
    set members [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length
    # Each chain ends on a core flop that no synchronizer stage is, since scan_out is timed on clk: the
    # last such flop moves to the end.
    for {set last [expr {$length - 1}]} {$last >= 0} {incr last -1} {
        set flop [lindex $members $last]
        if {[lindex $flop 1] eq "clk" && ![first_stage $flop]} break
    }
    if {$last < 0} { error "scan: chain $chain has no core flop to end on" }
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

    # A lockup latch may not follow a synchronizer's first stage, which must feed flops of its own
    # clock alone: the flop before each change of clock or branch swaps with the nearest earlier
    # flop of its run that no synchronizer stage is.
    for {set index 1} {$index < [llength $members]} {incr index} {
        set before [lindex $members [expr {$index - 1}]]
        set flop [lindex $members $index]
        if {[lrange $before 1 2] eq [lrange $flop 1 2] || ![first_stage $before]} continue
        set swap -1
        for {set earlier [expr {$index - 2}]} {$earlier >= 0} {incr earlier -1} {
            set candidate [lindex $members $earlier]
            if {[lrange $candidate 1 2] ne [lrange $before 1 2]} break
            if {![first_stage $candidate]} {
                set swap $earlier
                break
            }
        }
        if {$swap < 0} { error "scan: chain $chain has a synchronizer stage [[lindex $before 0] getName] ahead of a lockup latch" }
        set moved [lindex $members $swap]
        set members [lreplace $members $swap $swap $before]
        set members [lreplace $members [expr {$index - 1}] [expr {$index - 1}] $moved]
    }

    set source [[$block findBTerm scan_in\[$chain\]] getNet]
    if {$source eq "NULL"} {
        set source [odb::dbNet_create $block scan_in_$chain]
        [$block findBTerm scan_in\[$chain\]] connect $source
    }
    set previous {}
    foreach flop $members {
        lassign $flop inst clock region
        if {$previous ne "" && ([lindex $previous 1] ne $clock || [lindex $previous 2] != $region)} {
            # Lockup latch, transparent while the launching clock is low
            set from [lindex $previous 0]
            set latch [odb::dbInst_create $block $lockup_master scan_lockup_${chain}_$lockups]
            set latch_out [odb::dbNet_create $block scan_lockup_${chain}_${lockups}_q]
            [$latch findITerm D] connect $source
            [$latch findITerm CLK] connect [[$from findITerm CLK] getNet]
            [$latch findITerm Q] connect $latch_out
            $latch setLocation {*}[$from getLocation]
            $latch setPlacementStatus PLACED
            set source $latch_out
            incr lockups
        }
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
        $scan_input connect $source
        set source [[$inst findITerm QN] getNet]
        set previous $flop
        puts $report "$chain [$inst getName] $clock $region"
    }

    set port [$block findBTerm scan_out\[$chain\]]
    set tied [$port getNet]
    $port disconnect
    if {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
        set driver [$tied getFirstDriverInst]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tied
    }
    $port connect $source
}
close $report
global_connect
puts "SCAN $chain_count chains over $total flops, [expr {$total / $chain_count}] to [expr {($total + $chain_count - 1) / $chain_count}] long, $lockups lockup latches"

write_db $flow_dir/4_stitched.odb
