name,figure,value
bellbird,bench_backpressure_beats_per_kcycle,593
bellbird,bench_grant_latency_cycles,12
bellbird,bench_ingress_bound_beats_per_kcycle,982
bellbird,bench_out_beats_per_kcycle,958
bellbird,bench_small_sdu_beats_per_kcycle,368
bellbird,cell_area_um2,10720.5
bellbird,core_area_um2,35411.9
bellbird,die_area_um2,37100.9
bellbird,excepted_endpoints,9790
bellbird,exceptions,20
bellbird,hold_slack_ns,0.008818
bellbird,max_delays_ns,33.21
bellbird,period_ns,1.176
bellbird,power_mw,65.8006
bellbird,setup_slack_ns,0.071621
bellbird,synth_cells,57519
bellbird,timed_endpoints,117486
bellbird,wire_length_um,597312
