set flow_corners {SS FF}
source flow/setup.tcl
set step $env(FLOW_STEP)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# LAYERS
# Signals and the clock tree stay on M2 to M7; M8 and M9 carry the power mesh alone.
set_routing_layers -signal M2-M7 -clock M4-M7

# CAPACITY RESERVE
# M2 and M3 keep a quarter of their tracks for the detailed router's way into cell pins. M4 to M7 carry
# through-wires and macro pin escapes, so less is held back there, and least on M6, the only
# horizontal layer over the macros.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
set_global_routing_layer_adjustment M6 0.10

# GLOBAL ROUTE
# The route is kept even with overflow, so that its congestion can be looked at, and the stage then
# stops on the count.
if {$step eq "global"} {
    stage_check placement

    # The router writes the report only when edges are over capacity, so an old one is removed first.
    file delete $flow_dir/reports/8_congestion.rpt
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

    # SLEW ON HELD NETS
    # The timer gives nets that case analysis holds constant no slew, so repair would pass them by, while
    # slew and load limits hold in every mode. They are repaired with the case analysis lifted, and the
    # constraints are read again for timing repair.
    foreach pin [concat [get_ports {scan_en test_mode}] \
        [get_pins -quiet u_status_fifo.u_clock_switch.*.u_icg/GCLK]] {
        unset_case_analysis $pin
    }
    repair_design
    read_sdc constraints/func.sdc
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
    # The kit's metal density rules on M5 and above are held by no step of this flow, which adds no
    # metal fill, and its LEF has no antenna rules; the router and the antenna check say so as errors.
    stage_check {placement routed route_violations} {DRT-9890 ANT-9700}
    repair_antennas
    detailed_route -output_drc $flow_dir/reports/8_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
        -verbose 1
    check_antennas

    # FILL
    # Each gap takes a filler of its neighbours' threshold flavour, so the LVT cells need their own.
    filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
        FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    global_connect
    check_placement

    write_db $flow_dir/final.odb
    write_def $flow_dir/final.def

    # TIMING ON EXTRACTED WIRES
    # M8 and M9 carry no resistance in the platform; the extraction rules' values let the power
    # analysis run.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    foreach corner {ss ff} {
        puts "ROUTE timing on extracted wires, $corner"
        report_check_types -scenes $corner -max_delay -min_delay -format slack_only
        report_checks -scenes $corner -path_delay max -group_path_count 5 > $flow_dir/reports/8_route_${corner}_setup.rpt
        report_checks -scenes $corner -path_delay min -group_path_count 5 > $flow_dir/reports/8_route_${corner}_hold.rpt
    }
}
