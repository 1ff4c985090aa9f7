name,figure,value
bellbird,bench_backpressure_beats_per_kcycle,594
bellbird,bench_grant_latency_cycles,12
bellbird,bench_ingress_bound_beats_per_kcycle,988
bellbird,bench_out_beats_per_kcycle,958
bellbird,bench_small_sdu_beats_per_kcycle,360
bellbird,cell_area_um2,10545.8
bellbird,core_area_um2,35411.9
bellbird,die_area_um2,37100.9
bellbird,excepted_endpoints,9674
bellbird,exceptions,20
bellbird,hold_slack_ns,0.008451
bellbird,max_delays_ns,33.21
bellbird,period_ns,1.176
bellbird,power_mw,65.1044
bellbird,setup_slack_ns,0.056
bellbird,synth_cells,56564
bellbird,timed_endpoints,116894
bellbird,wire_length_um,579271
