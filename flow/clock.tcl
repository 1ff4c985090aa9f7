set flow_corners {SS FF}
source flow/setup.tcl
source flow/clock_arrival.tcl
# The test modes are timed beside func after the tree. Their first set_mode drops the constraints read
# so far (STA-3451), which are read again for func, and commands that name no scene take each mode's
# first (STA-1556); every report below names its scene.
stage_check placement {STA-3451 STA-1556}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
proc um {value} { expr {double($value) / $::dbu} }

# PORT BUFFERS
# Every input and output gets a buffer beside its pin, ahead of the tree. The clock pins are passed
# over. The reset nets are held through buffer_ports, which would merge a reset pin's net with the
# bypass inside its synchronizer; they and the two test controls (under case analysis, which
# buffer_ports skips) get their buffers by insert_buffer.
set reset_nets [get_nets -of_objects [get_ports {rst_n ul_rst_n trst_n}]]
set_dont_touch $reset_nets
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
unset_dont_touch $reset_nets
foreach port {scan_en test_mode rst_n ul_rst_n trst_n} {
    set pins {}
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pins -buffer_name ${port}_port -net_name ${port}_port
    # Held, or a later repair can take the buffer out again and leave the pin on logic.
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set_dont_touch [get_cells [[$iterm getInst] getName]]
    }
}
detailed_placement
foreach port {rst_n ul_rst_n trst_n scan_en test_mode} {
    set loads [lmap iterm [[[$block findBTerm $port] getNet] getITerms] { [[$iterm getInst] getMaster] getName }]
    puts "CLOCK port $port drives [join $loads {, }]"
}

# CLOCK NETWORK
# Every net from a clock source through buffers, inverters, clock gates and the FIFO's clock switch.
proc clock_nets {net {through_gates 1}} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} continue
        if {[string match ICG* $master]} {
            if {$through_gates} { lappend found {*}[clock_nets [[$inst findITerm GCLK] getNet] 1] }
            continue
        }
        if {[$iterm isClocked]} continue
        foreach output [$inst getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                lappend found {*}[clock_nets [$output getNet] $through_gates]
            }
        }
    }
    return $found
}

# MACROS
# The bank row stands flush with the south edge; the gap above it and the centre channel between the
# bank pairs come from the macros' own boxes.
set macro_boxes {}
set banks {}
set north_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    if {[$box yMin] == [$core yMin]} {
        lappend banks [list [um [$box xMin]] [um [$box xMax]] [um [$box yMax]]]
    } else {
        lappend north_macros [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]]]
    }
}
set banks [lsort -real -index 0 $banks]
if {[llength $banks] < 2} { error "clock: [llength $banks] macros on the south edge" }
set row_west [lindex $banks 0 0]
set row_east [lindex $banks end 1]
set row_top [tcl::mathfunc::max {*}[lmap bank $banks { lindex $bank 2 }]]
set gap_top [um [$core yMax]]
foreach macro $north_macros {
    lassign $macro x0 x1 y0
    if {$x1 > $row_west && $x0 < $row_east && $y0 > $row_top} { set gap_top [expr {min($gap_top, $y0)}] }
}
set channel_west 0
set channel_east 0
foreach west [lrange $banks 0 end-1] east [lrange $banks 1 end] {
    if {[lindex $east 0] - [lindex $west 1] > $channel_east - $channel_west} {
        set channel_west [lindex $west 1]
        set channel_east [lindex $east 0]
    }
}
set gap_y [expr {($row_top + $gap_top) / 2}]
set channel_x [expr {($channel_west + $channel_east) / 2}]
puts [format "CLOCK bank row %.2f to %.2f um, gap %.2f to %.2f um, channel %.2f to %.2f um" \
    $row_west $row_east $row_top $gap_top $channel_west $channel_east]

# MACRO CLOCK PINS
# Macros come off the core clock before the tree, which would put them on a tree of their own ahead of
# the registers, and hang on the register tree after it.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isClocked] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "clk"} continue
        lappend macro_pins $iterm
        $iterm disconnect
    }
}

# CLOCK GATES IN SLVT
# Every gated branch passes a clock gate, whose RVT delay at SS the builder would add to every
# ungated branch as well to balance them. The gates take their SLVT twins, about 400 cells against
# the 25% SLVT share.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(ICGx[0-9]+)_ASAP7_75t_[RL]$} $master -> base]} continue
    $inst swapMaster [$db findMaster ${base}_ASAP7_75t_SL]
    incr swapped
}
puts "CLOCK $swapped clock gates in SLVT"

# TRUNK
# Large buffers from the pin up the west region, east along the gap above the bank row and down the
# centre channel to the tap at the core's mid-height, one buffer every 75 um or less. At SS a stage
# costs about 30 ps, nearly all of it in the buffer, so fewer and longer stages are faster.
set pin_box [[$block findBTerm clk] getBBox]
set start [list [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] [expr {[um [$core yMin]] + 2.0}]]
set west_x [expr {[um [$core xMin]] + ($row_west - [um [$core xMin]]) * 0.6}]
set tap_y [expr {([um [$core yMin]] + [um [$core yMax]]) / 2}]
set corners [list $start [list $west_x [lindex $start 1]] [list $west_x $gap_y] [list $channel_x $gap_y] \
    [list $channel_x $tap_y]]
set length 0.0
foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}
set stages [expr {int(ceil($length / 75.0))}]

proc along {corners distance} {
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
        lassign $from x0 y0
        lassign $to x1 y1
        set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $leg || $to eq [lindex $corners end]} {
            set share [expr {$leg > 0 ? min(1.0, $distance / $leg) : 0.0}]
            return [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
        }
        set distance [expr {$distance - $leg}]
    }
}

set trunk_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set clock_net [$block findNet clk]
set loads [lmap iterm [$clock_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
set trunk_nets [list $clock_net]
set net $clock_net
set trunk {}
for {set stage 0} {$stage <= $stages} {incr stage} {
    lassign [along $corners [expr {$length * $stage / $stages}]] x y
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - 2.0 && $x < $x1 + 2.0 && $y > $y0 - 2.0 && $y < $y1 + 2.0} {
            error [format "clock: trunk buffer %d at %.1f %.1f um lies on a macro" $stage $x $y]
        }
    }
    set name [expr {$stage == $stages ? "clock_tap" : "clock_trunk_$stage"}]
    set inst [odb::dbInst_create $block $trunk_master $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_out]
    [$inst findITerm Y] connect $net
    lappend trunk $inst
    if {$stage < $stages} { lappend trunk_nets $net }
}
set tap_net $net
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $tap_net
}
puts [format "CLOCK trunk %.1f um, %d buffers" $length [llength $trunk]]

# The trunk stays where it is put: legalized once, then fixed.
detailed_placement
foreach inst $trunk { $inst setPlacementStatus FIRM }

# TRUNK ROUTING RULE
# Double spacing on M6 and M7, the layers that the trunk is held to. The trunk keeps the layers' own
# width, because their width tables skip double width (0.064 um) and the router would draw such a wire
# at the least width without the rule's spacing.
create_ndr -name clock_trunk -width {M1:Pad *1} -spacing {M1:M5 *1 M6:M7 *2 M8:Pad *1}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_net_routing -layers M6-M7 [$net getName]
}

# TREES BELOW THE TAP
# The trunk is kept as placed, and the builder balances every branch below the tap, gated ones
# included. The uplink clock and the TAP clock get their own trees from their pins.
# The tree is built of SLVT buffers, which are about 13% faster than LVT at SS; they are let in for
# the builder alone, and barred again before any repair.
foreach inst $trunk { set_dont_touch [$inst getName] }
foreach net $trunk_nets { set_dont_touch [$net getName] }
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
unset_dont_use $tree_buffers
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL -buf_list [lrange $tree_buffers 0 3] -max_skew 40
set_dont_use $tree_buffers

# MACROS ON THE REGISTER TREE
# Each macro clock pin gets a buffer of its own beside it. It is fed from the ungated tree net within
# 40 um whose arrival at SS lies nearest one buffer's delay before the registers' mean, so that the
# macro is clocked with the registers.
estimate_parasitics -placement
set register_sinks [clock_sinks clk]
set mean [clock_mean clk ss $register_sinks]
set buffer_delay 45.0
set feeds {}
foreach net [clock_nets $tap_net 0] {
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set arrival [middle [clock_latency [$driver getName]/Y clk rise ss]]
    lappend feeds [list $net {*}[$driver getLocation] $arrival]
}

proc nearest_feed {feeds x y target radius} {
    set best {}
    foreach feed $feeds {
        lassign $feed net feed_x feed_y arrival
        if {abs($feed_x - $x) + abs($feed_y - $y) > $radius * $::dbu} continue
        set miss [expr {abs($arrival - $target)}]
        if {$best eq "" || $miss < [lindex $best 1]} { set best [list $net $miss $arrival] }
    }
    return $best
}

set macro_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set macro_buffers {}
foreach iterm $macro_pins index [lsearch -all $macro_pins *] {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best [nearest_feed $feeds $x $y [expr {$mean - $buffer_delay}] 40]
    if {$best eq ""} { set best [nearest_feed $feeds $x $y [expr {$mean - $buffer_delay}] 100] }
    if {$best eq ""} { error "clock: no tree net within 100 um of [[$iterm getInst] getName]" }
    set name clock_macro_$index
    set inst [odb::dbInst_create $block $macro_master $name]
    $inst setLocation [expr {[$box xMin] - 2 * $dbu}] $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [lindex $best 0]
    set net [odb::dbNet_create $block ${name}_out]
    [$inst findITerm Y] connect $net
    $iterm connect $net
    dict set macro_buffers $name [list $iterm [lindex $best 2]]
    puts [format "CLOCK %s/%s on %s, fed from %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        $name [[lindex $best 0] getName]]
}
detailed_placement
estimate_parasitics -placement

# MACRO FEEDS BY ARRIVAL
# In the far corners every net within 40 um can be a late leaf. A macro more than 20 ps from the mean
# is fed again from a net up to 100 um away, aimed by the delay that its own buffer and feed wire were
# seen to add.
set macro_limit 20.0
for {set round 1} {$round <= 3} {incr round} {
    set moved 0
    dict for {name entry} $macro_buffers {
        lassign $entry iterm feed_arrival
        set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set offset [expr {[middle [clock_latency $pin clk rise ss]] - $mean}]
        if {abs($offset) <= $macro_limit} continue
        set inst [$block findInst $name]
        set best [nearest_feed $feeds {*}[$inst getLocation] [expr {$feed_arrival - $offset}] 100]
        set input [$inst findITerm A]
        if {$best eq "" || [lindex $best 0] eq [$input getNet]} continue
        $input disconnect
        $input connect [lindex $best 0]
        dict set macro_buffers $name [list $iterm [lindex $best 2]]
        incr moved
        puts [format "CLOCK round %d: %s at %+.1f ps from the mean, now fed from %s" $round $pin $offset \
            [[lindex $best 0] getName]]
    }
    if {!$moved} break
    estimate_parasitics -placement
}
dict for {name entry} $macro_buffers {
    set iterm [lindex $entry 0]
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    puts [format "CLOCK %s at %+.1f ps from the mean" $pin [expr {[middle [clock_latency $pin clk rise ss]] - $mean}]]
}

# PORT REGISTER LEAVES
# Registers on port paths must sit within 25 ps of their clock's mean arrival at SS and FF; the trim
# aims at 20. An early register gets a small RVT buffer ahead of it as a delay cell (the HB cells are
# barred with the other *xp* cells); a late one moves up to the net that
# feeds its leaf buffer, and a later round delays it again if that overshoots.
set trim_limit 20.0
set port_pins [port_register_pins]
for {set round 1} {$round <= 3} {incr round} {
    set early {}
    set late {}
    foreach clock {clk ul_clk tck} {
        set sinks [clock_sinks $clock]
        set means [lmap corner {ss ff} { clock_mean $clock $corner $sinks }]
        foreach pin $port_pins {
            if {![dict exists $sinks $pin]} continue
            set offset 0.0
            foreach corner {ss ff} mean $means {
                set here [expr {[middle [clock_latency $pin $clock [dict get $sinks $pin] $corner]] - $mean}]
                if {abs($here) > abs($offset)} { set offset $here }
            }
            set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
            if {$offset < -$trim_limit} { dict lappend early $net $pin }
            if {$offset > $trim_limit} { dict lappend late $net $pin }
        }
    }
    puts [format "CLOCK trim round %d: %d early and %d late port registers" $round \
        [llength [concat {*}[dict values $early]]] [llength [concat {*}[dict values $late]]]]
    if {![dict size $early] && ![dict size $late]} break

    dict for {net pins} $early {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pins -buffer_name clock_trim -net_name clock_trim
    }
    dict for {net pins} $late {
        set driver [[$block findNet $net] getFirstDriverInst]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            puts "CLOCK [llength $pins] late port registers on $net, which no buffer drives, stay"
            continue
        }
        set parent [[$driver findITerm A] getNet]
        foreach pin $pins {
            set iterm [$block findITerm $pin]
            $iterm disconnect
            $iterm connect $parent
        }
    }
    detailed_placement
    estimate_parasitics -placement
}

# TIMING AFTER THE TREE
# Port delays follow the registers' mean arrival once the tree exists, so the SDC is read again. Shift
# and MBIST are repaired with func, each as a mode of its own at SS and FF: shift times the chains and
# the Gray pointers into their synchronizers for hold, and in MBIST the FIFO RAM's write port runs on
# clk. Func keeps the scenes ss and ff.
set ::clock_tree_built 1
set libraries [lmap library [get_libs *] { get_name $library }]
set_mode func
read_sdc constraints/func.sdc
foreach mode {shift mbist} {
    set_mode $mode
    define_scene ${mode}_ss -mode $mode -liberty [lsearch -all -inline -not $libraries *_FF*]
    define_scene ${mode}_ff -mode $mode -liberty [lsearch -all -inline $libraries *_FF*]
    read_sdc constraints/$mode.sdc
}
set_mode func
set scenes {ss ff shift_ss shift_ff mbist_ss mbist_ff}
foreach scene $scenes {
    puts "CLOCK before repair, $scene"
    report_check_types -scenes $scene -max_delay -min_delay -format slack_only
}
repair_timing -setup_margin 0 -hold_margin 5
detailed_placement

# SECOND HOLD PASS
# After legalization and a new estimate, hold in shift and MBIST at FF read -67 and -25 ps where the
# repair had ended at +5 ps. A second pass on hold alone closes them and leaves func as it was.
estimate_parasitics -placement
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
estimate_parasitics -placement

write_db $flow_dir/7_clock.odb
foreach scene $scenes {
    puts "CLOCK after repair, $scene"
    report_check_types -scenes $scene -max_delay -min_delay -format slack_only
}
foreach corner {ss ff} {
    report_clock_latency -scenes $corner
    report_checks -scenes $corner -path_delay max -group_path_count 5 > $flow_dir/reports/7_clock_${corner}_setup.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 5 > $flow_dir/reports/7_clock_${corner}_hold.rpt
}
