name,figure,value
bellbird,bench_backpressure_beats_per_kcycle,594
bellbird,bench_grant_latency_cycles,12
bellbird,bench_ingress_bound_beats_per_kcycle,992
bellbird,bench_out_beats_per_kcycle,958
bellbird,bench_small_sdu_beats_per_kcycle,359
bellbird,cell_area_um2,10576.3
bellbird,core_area_um2,35411.9
bellbird,die_area_um2,37100.9
bellbird,excepted_endpoints,9674
bellbird,exceptions,20
bellbird,hold_slack_ns,0.006728
bellbird,max_delays_ns,33.21
bellbird,period_ns,1.176
bellbird,power_mw,65.0493
bellbird,setup_slack_ns,0.069321
bellbird,synth_cells,56855
bellbird,timed_endpoints,116894
bellbird,wire_length_um,579879
