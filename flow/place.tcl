source flow/setup.tcl
set step $env(FLOW_STEP)

# GLOBAL PLACEMENT
if {$step eq "global"} {
    # The netlist of the output-rate change fills the frozen outline to 56%, and its first global
    # route left two gcells of the east region one track over, so placement also spreads for routing.
    # The larger state unit and scheduler of release 1.4 left one M4 gcell of the hub between them
    # one track over at a density of 0.62, and the status-path registers of release 1.5 left one more
    # there at 0.60, under the retransmission RAM's south edge, so the target is 0.58.
    global_placement -timing_driven -routability_driven -density 0.58 -pad_left 1 -pad_right 1
    write_db $flow_dir/3_global.odb
}

# REPAIR
# The case-analysis ports need -case_ports, or scan_en keeps thousands of loads on one net.
if {$step eq "repair"} {
    estimate_parasitics -placement
    repair_design -case_ports
    repair_timing -setup -setup_margin 0
    write_db $flow_dir/5_repaired.odb
}

# DETAILED PLACEMENT
if {$step eq "detail"} {
    stage_check placement
    detailed_placement
    optimize_mirroring
    check_placement -verbose
    estimate_parasitics -placement
    write_db $flow_dir/6_placed.odb
    write_def $flow_dir/6_placed.def
    write_verilog $flow_dir/6_placed.v
    report_design_area
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set taps 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} { incr taps } else { incr cells }
    }
    set die [$block getDieArea]
    puts [format "PLACED %d cells and macros, %d taps, die %.2f x %.2f um" $cells $taps \
        [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
    report_worst_slack -max
    report_tns
    report_worst_slack -min
    report_checks -path_delay max -group_path_count 10 -format end > $flow_dir/reports/6_placed_ends.rpt
    report_checks -path_delay max -group_path_count 5 > $flow_dir/reports/6_placed_paths.rpt
    check_setup -verbose > $flow_dir/reports/6_placed_check_setup.rpt
}
