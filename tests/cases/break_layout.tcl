source flow/setup.tcl
set block [ord::get_db_block]
set flops {}
set macros {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set flop [lindex $flops 0]

switch $env(FLOW_FAULT) {
    output {
        # An output port that no constraint reaches
        set port [odb::dbBTerm_create [[$flop findITerm QN] getNet] spare_output]
        $port setIoType OUTPUT
    }
    macro {
        # A macro moved onto another
        set moved [lindex $macros 1]
        $moved setPlacementStatus PLACED
        $moved setLocation {*}[[lindex $macros 0] getLocation]
    }
    supply {
        # A supply pin left open
        [$flop findITerm VDD] disconnect
    }
}
write_db $env(FLOW_OUT_DB)
