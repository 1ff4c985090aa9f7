set platform $env(FLOW_HOME)/platforms/asap7
set lef $env(PIN_ACCESS_LEF)
lassign $env(PIN_ACCESS_OFFSET) offset_x offset_y
set work $env(PIN_ACCESS_DIR)
set reach 4.0 ;# um from the block's edge to the buffers, and again to the die's edge
set problems {}

if {![file isfile $lef]} { error "PIN ACCESS FAIL: no abstract $lef" }
file mkdir $work
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef

# PINS
set db [ord::get_db]
set master [$db findMaster bellbird]
if {$master eq "NULL"} { error "PIN ACCESS FAIL: $lef has no macro bellbird" }
set micron [expr {double([[$db getTech] getDbUnitsPerMicron])}]
set width [expr {[$master getWidth] / $micron}]
set height [expr {[$master getHeight] / $micron}]
set pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set x0 [expr {[$box xMin] / $micron}]
    set y0 [expr {[$box yMin] / $micron}]
    set x1 [expr {[$box xMax] / $micron}]
    set y1 [expr {[$box yMax] / $micron}]
    set side [expr {$x0 == 0 ? "west" : $x1 == $width ? "east" : $y0 == 0 ? "south" : $y1 == $height ? "north" : "none"}]
    dict set pins [$mterm getName] [list [string tolower [$mterm getIoType]] $side [[$box getTechLayer] getName] \
        [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
if {![dict size $pins]} { error "PIN ACCESS FAIL: $lef has no signal pins" }

# TOP NETLIST
# A bus port of the abstract takes its bits as one concatenation, most significant first.
set buses {}
set index 0
dict for {pin info} $pins {
    set net n[incr index]
    dict set nets $pin $net
    if {[regexp {^(\w+)\[(\d+)\]$} $pin -> bus bit]} { dict set buses $bus $bit $net } else { dict set buses $pin {} $net }
}
set connections {}
dict for {bus bits} $buses {
    if {[dict exists $bits {}]} {
        lappend connections ".$bus\([dict get $bits {}]\)"
    } else {
        set order [lsort -integer -decreasing [dict keys $bits]]
        lappend connections ".$bus\(\{[join [lmap bit $order { dict get $bits $bit }] {, }]\}\)"
    }
}
set top $work/pin_access_top.v
set out [open $top w]
puts $out "module pin_access_top ();"
puts $out "  wire [join [dict values $nets] {, }];"
puts $out "  bellbird u_block ([join $connections {, }]);"
dict for {pin info} $pins {
    set net [dict get $nets $pin]
    set buffer_pin [expr {[lindex $info 0] eq "input" ? "Y" : "A"}]
    puts $out "  BUFx2_ASAP7_75t_R b_$net (.$buffer_pin\($net\));"
}
puts $out "endmodule"
close $out
read_verilog $top
link_design pin_access_top

# FLOORPLAN
set margin [expr {2 * $reach}]
set die_x [expr {$offset_x + $width + max($offset_x, $margin)}]
set die_y [expr {$offset_y + $height + max($offset_y, $margin)}]
initialize_floorplan -die_area [list 0 0 $die_x $die_y] -core_area [list 0.54 0.54 [expr {$die_x - 0.54}] [expr {$die_y - 0.54}]] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set instance [$block findInst u_block]
$instance setOrigin [expr {round($offset_x * $micron)}] [expr {round($offset_y * $micron)}]
$instance setPlacementStatus FIRM
if {$offset_x < $margin || $offset_y < $margin} { error "PIN ACCESS FAIL: the block must stand at least $margin um inside the top" }

# BUFFERS
dict for {pin info} $pins {
    lassign $info direction side layer x y
    set x [expr {$offset_x + $x + ($side eq "west" ? -$reach : $side eq "east" ? $reach : 0)}]
    set y [expr {$offset_y + $y + ($side eq "south" ? -$reach : $side eq "north" ? $reach : 0)}]
    set buffer [$block findInst b_[dict get $nets $pin]]
    $buffer setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
    $buffer setPlacementStatus PLACED
}
detailed_placement
check_placement

# ROUTE
# A pin without an access point stops the router (DRT-0073), so an error here is a failed check.
set_routing_layers -signal M2-M7
set report $work/drc.rpt
file delete $report
if {[catch { global_route; detailed_route -output_drc $report } error]} {
    puts "PIN ACCESS FAIL: the route stopped: $error"
    exit 1
}

# VERDICT
if {![file exists $report]} { error "PIN ACCESS FAIL: the router wrote no violation report $report" }
set source [open $report]
set violations [regexp -all -line {^\s*violation type:} [read $source]]
close $source
if {$violations} { lappend problems "$violations violations left by the router ($report)" }

# A pin counts as reached where a wire or via shape of its net overlaps it on the pin's layer.
set reached {}
set tried {}
dict for {pin info} $pins {
    lassign $info direction side layer
    dict incr tried "$side $layer"
    set iterm [$instance findITerm $pin]
    set net [$iterm getNet]
    set wire [$net getWire]
    set box [$iterm getBBox]
    set found 0
    if {$wire ne "NULL"} {
        set path [odb::new_dbWirePath]
        set pieces [odb::new_dbWirePathShape]
        set walk [odb::new_dbWirePathItr]
        $walk begin $wire
        while {!$found && [$walk getNextPath $path]} {
            while {!$found && [$walk getNextShape $pieces]} {
                set shape [odb::dbWirePathShape_shape_get $pieces]
                set boxes [expr {[$shape isVia] ? [$shape getViaBoxes] : [list $shape]}]
                foreach piece $boxes {
                    if {[[$piece getTechLayer] getName] ne $layer} continue
                    if {[$piece xMax] >= [$box xMin] && [$piece xMin] <= [$box xMax] &&
                        [$piece yMax] >= [$box yMin] && [$piece yMin] <= [$box yMax]} { set found 1 }
                }
            }
        }
    }
    if {$found} { dict incr reached "$side $layer" } else { lappend missed $pin }
}
foreach key [lsort [dict keys $tried]] {
    set count [expr {[dict exists $reached $key] ? [dict get $reached $key] : 0}]
    puts "PIN ACCESS $key: $count of [dict get $tried $key] pins reached"
}
if {[info exists missed]} {
    lappend problems "[llength $missed] pins not reached: [join [lrange $missed 0 9] {, }]"
}
foreach side {west east south north} {
    if {![llength [lsearch -all -inline [dict keys $tried] "$side *"]]} { lappend problems "no pin on the $side edge" }
}
puts "PIN ACCESS block at ($offset_x, $offset_y) um in a top of [format %.2f $die_x] x [format %.2f $die_y] um,\
    [dict size $pins] pins, $violations violations"
foreach problem $problems { puts "PIN ACCESS problem: $problem" }
if {[llength $problems]} {
    puts "PIN ACCESS FAIL: [llength $problems] problems"
    exit 1
}
puts "PIN ACCESS PASS: every one of [dict size $pins] pins reached with no violation"
