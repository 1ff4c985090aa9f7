name,figure,value
bellbird,bench_backpressure_beats_per_kcycle,592
bellbird,bench_grant_latency_cycles,12
bellbird,bench_ingress_bound_beats_per_kcycle,988
bellbird,bench_out_beats_per_kcycle,958
bellbird,bench_small_sdu_beats_per_kcycle,359
bellbird,cell_area_um2,11360.9
bellbird,core_area_um2,35411.9
bellbird,die_area_um2,37100.9
bellbird,excepted_endpoints,9696
bellbird,exceptions,20
bellbird,hold_slack_ns,0.007072
bellbird,max_delays_ns,33.21
bellbird,period_ns,1.176
bellbird,power_mw,65.4162
bellbird,setup_slack_ns,0.031264
bellbird,synth_cells,62845
bellbird,timed_endpoints,123678
bellbird,wire_length_um,640689
