run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,util_pct,note
place-1,2026-12-20,973af34,synthesis,,,,,,,,,scan swap stopped: an RTL clock gate of the FIFO clock switch has its test enable on test_mode
place-2,2026-12-20,973af34,placed,-43.6,-88.1,24.0,,,,,55,ul_clk and tck met; rst_n to st_tready through a 353 ps reset port delay missed the clk bound
place-3,2026-12-20,973af34,placed,-11.9,-11.9,22.2,,,,,55,reset port delay only in shift; one miss on a scan input behind a lockup latch clocked by tck
place-4,2026-12-20,973af34,placed,17.7,0.0,24.4,,,6816,43797,55,TAP flops kept off the chains; 16 chains of 549-550 with 3 lockup latches
flow-ci-1,2026-12-20,973af34,placed,17.7,0.0,24.4,,,6816,43797,55,whole flow-ci in 11 min 32 s on 8 threads: checks and equivalence passed; early sign-off PARTIAL with lock placement exceptions constrained sdc passed; floorplan check failed on a scan_en leaf of 81 pins against a limit of 64 that was then set to 128
clock-1,2026-12-20,ff8ddb7,clock,,,,,,,,,trunk of 5 BUFx16f to a tap in the centre channel and the tree built on the tap net and every gated net (-clk_nets): gated branches unbalanced and 269 to 545 ps at SS (skew 277 ps); dropped
clock-2,2026-12-20,ff8ddb7,clock,,,,,,,,,trunk held by dont_touch and the tree built from the clock with gated branches balanced: registers 50 ps apart at SS; macros hung on leaf nets came 20 to 40 ps late and insertion read 383 ps
clock-3,2026-12-20,ff8ddb7,clock,9.3,0.0,5.3,,,,,,4 trunk stages; macros on their own buffers fed by arrival; SS insertion 367.5 ps (late with derate) against 350 and skew 53.1 ps; FF 225.4 and 33.4 ps; port registers within 13.6 ps of the mean
groute-3,2026-12-20,ff8ddb7,global route,,,,13,,,,,13 gcell edges over the adjusted capacity (0 short of tracks) near the bank row's east pair; stage stopped and detailed routing not started
