name,figure,value
bellbird,bench_backpressure_beats_per_kcycle,598
bellbird,bench_grant_latency_cycles,12
bellbird,bench_ingress_bound_beats_per_kcycle,986
bellbird,bench_out_beats_per_kcycle,956
bellbird,bench_small_sdu_beats_per_kcycle,364
bellbird,cell_area_um2,10808.6
bellbird,core_area_um2,35411.9
bellbird,die_area_um2,37100.9
bellbird,excepted_endpoints,9714
bellbird,exceptions,20
bellbird,hold_slack_ns,0.008468
bellbird,max_delays_ns,33.21
bellbird,period_ns,1.176
bellbird,power_mw,65.6335
bellbird,setup_slack_ns,0.051834
bellbird,synth_cells,60012
bellbird,timed_endpoints,117094
bellbird,wire_length_um,617595
