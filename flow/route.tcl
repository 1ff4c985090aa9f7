set flow_corners {SS FF}
source flow/setup.tcl
set step $env(FLOW_STEP)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# LAYERS
# Signals and the clock tree stay on M2 to M7; M8 and M9 carry the power mesh alone.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
# The route is kept even with overflow, so that its congestion can be looked at, and the stage then
# stops on the count.
if {$step eq "global"} {
    check_run placement
    global_route -allow_congestion -congestion_iterations 100 -verbose \
        -congestion_report_file $flow_dir/reports/8_congestion.rpt -guide_file $flow_dir/8_global.guide
    write_db $flow_dir/8_global.odb
    set overflow 0
    if {[file exists $flow_dir/reports/8_congestion.rpt]} {
        set report [open $flow_dir/reports/8_congestion.rpt]
        set overflow [llength [regexp -all -inline -line {^violation type: \S+ congestion} [read $report]]]
        close $report
    }
    puts "ROUTE global route: $overflow congested gcells"
    if {$overflow} { error "route: global route leaves $overflow congested gcells" }

    # TIMING ON GLOBAL ROUTES
    estimate_parasitics -global_routing
    foreach corner {ss ff} {
        puts "ROUTE timing on global routes, $corner"
        report_check_types -scenes $corner -max_delay -min_delay -format slack_only
    }
    global_route -start_incremental
    repair_timing -setup_margin 0 -hold_margin 5
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    foreach corner {ss ff} {
        puts "ROUTE timing after repair on global routes, $corner"
        report_check_types -scenes $corner -max_delay -min_delay -format slack_only
        report_checks -scenes $corner -path_delay max -group_path_count 5 > $flow_dir/reports/8_global_${corner}_setup.rpt
        report_checks -scenes $corner -path_delay min -group_path_count 5 > $flow_dir/reports/8_global_${corner}_hold.rpt
    }
    write_db $flow_dir/8_global.odb
}

# DETAILED ROUTE
if {$step eq "detail"} {
    check_run {placement routed route_violations}
    repair_antennas
    detailed_route -output_drc $flow_dir/reports/8_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
        -verbose 1
    check_antennas

    # FILL
    filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
    global_connect
    check_placement

    write_db $flow_dir/final.odb
    write_def $flow_dir/final.def

    # TIMING ON EXTRACTED WIRES
    # M8 and M9 carry no resistance in the platform; the extraction rules' values let the power
    # analysis run.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    foreach corner {ss ff} {
        puts "ROUTE timing on extracted wires, $corner"
        report_check_types -scenes $corner -max_delay -min_delay -format slack_only
        report_checks -scenes $corner -path_delay max -group_path_count 5 > $flow_dir/reports/8_route_${corner}_setup.rpt
        report_checks -scenes $corner -path_delay min -group_path_count 5 > $flow_dir/reports/8_route_${corner}_hold.rpt
    }
}
