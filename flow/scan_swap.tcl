source flow/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

source flow/scan_clock.tcl

# SCAN FLOPS
# Each DFFHQN on clk or ul_clk becomes the SDFH of its size and threshold under the same name, with
# SE on scan_en. SI stays open until the chains are stitched after global placement. The TAP's flops
# on tck are not scanned.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock ni {clk ul_clk}} {
        incr kept
        continue
    }
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] ${name}__scan]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
    }
    [$twin findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}

# CLOCK GATES
# Gates that synthesis inferred come with a test enable tied low; it goes to scan_en so that shift
# clocks every flop. Gates that the RTL instantiates keep the test enable that it gives them.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICGx* [[$inst getMaster] getName]] || ![string match clockgate* [$inst getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} continue
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL" || ![string match TIELO* [[$driver getMaster] getName]]} {
        error "scan: test enable of [$inst getName] is neither scan_en nor tied low"
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
    incr gates
}
global_connect
puts "SCAN swapped $swapped flops, kept $kept off the chains, $gates clock gates now on scan_en"

write_db $flow_dir/2_scan.odb
write_def $flow_dir/2_scan.def
report_design_area
