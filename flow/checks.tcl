source flow/setup.tcl
set block [ord::get_db_block]

# Hold, clock limits and pulse widths wait for the clock tree, so the run ends on these alone.
stage_check {placement power_grid}
set failures {}

# CONSTRAINTS
with_output_to_variable gaps { check_setup -verbose }
if {[string trim $gaps] ne ""} { lappend failures "constraints:\n$gaps" }

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# SUPPLIES
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
            if {[incr open] <= 10} { lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on its supply" }
        }
    }
}
if {$open > 10} { lappend failures "[expr {$open - 10}] more supply pins are not on their supply" }
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { lappend failures "grid $net: $message" }
}

# PLACEMENT
if {[catch {check_placement} message]} { lappend failures "placement: $message" }

if {[llength $failures]} {
    puts "FLOW CHECK FAILED"
    foreach failure $failures { puts "  $failure" }
    exit 1
}
puts "FLOW CHECK PASSED: constraints, [llength $macros] macros, supplies and placement"
