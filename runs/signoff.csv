name,figure,value
bellbird,bench_backpressure_beats_per_kcycle,560
bellbird,bench_grant_latency_cycles,12
bellbird,bench_out_beats_per_kcycle,742
bellbird,bench_small_sdu_beats_per_kcycle,239
bellbird,cell_area_um2,9981.66
bellbird,core_area_um2,35411.9
bellbird,die_area_um2,37100.9
bellbird,excepted_endpoints,12496
bellbird,exceptions,21
bellbird,hold_slack_ns,0.009899
bellbird,max_delays_ns,33.21
bellbird,period_ns,1.176
bellbird,power_mw,67.2669
bellbird,setup_slack_ns,0.075832
bellbird,synth_cells,56596
bellbird,timed_endpoints,107648
bellbird,wire_length_um,577566
