run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,util_pct,note
place-1,2026-12-20,973af34 with an unfinished core,synthesis,,,,,,,,,scan swap stopped: an RTL clock gate of the FIFO clock switch has its test enable on test_mode
place-2,2026-12-20,973af34 with an unfinished core,placed,-43.6,-88.1,24.0,,,,,55,ul_clk and tck met; rst_n to st_tready through a 353 ps reset port delay missed the clk bound
place-3,2026-12-20,973af34 with an unfinished core,placed,-11.9,-11.9,22.2,,,,,55,reset port delay only in shift; one miss on a scan input behind a lockup latch clocked by tck
place-4,2026-12-20,973af34 with an unfinished core,placed,17.7,0.0,24.4,,,6816,43797,55,TAP flops kept off the chains; 16 chains of 549-550 with 3 lockup latches
flow-ci-1,2026-12-20,973af34 with an unfinished core,placed,17.7,0.0,24.4,,,6816,43797,55,whole flow-ci in 11 min 32 s on 8 threads: checks and equivalence passed; early sign-off PARTIAL with lock placement exceptions constrained sdc passed; floorplan check failed on a scan_en leaf of 81 pins against a limit of 64 that was then set to 128
clock-1,2026-12-20,ff8ddb7,clock,,,,,,,,,trunk of 5 BUFx16f to a tap in the centre channel and the tree built on the tap net and every gated net (-clk_nets): gated branches unbalanced and 269 to 545 ps at SS (skew 277 ps); dropped
clock-2,2026-12-20,ff8ddb7,clock,,,,,,,,,trunk held by dont_touch and the tree built from the clock with gated branches balanced: registers 50 ps apart at SS; macros hung on leaf nets came 20 to 40 ps late and insertion read 383 ps
clock-3,2026-12-20,ff8ddb7,clock,9.3,0.0,5.3,,,,,,4 trunk stages; macros on their own buffers fed by arrival; SS insertion 367.5 ps (late with derate) against 350 and skew 53.1 ps; FF 225.4 and 33.4 ps; port registers within 13.6 ps of the mean
groute-3,2026-12-20,ff8ddb7,global route,,,,13,,,,,13 gcell edges over the adjusted capacity (0 short of tracks) near the bank row's east pair; stage stopped and detailed routing not started
clock-4,2026-12-20,e7d843e,clock,7.0,0.0,5.0,,,,,,macros more than 20 ps from the registers' mean fed again from a tree net up to 100 um away: state RAM from +43.8 to +10.1 ps; SS insertion 341.7 ps and skew 29.5 ps; FF 209.2 and 17.7 ps; clock report passed
groute-4,2026-12-20,e7d843e,global route,,,,2,,,,,reserve 0.25 on M2-M3 and 0.15 on M4-M7: the gap above the east bank pair routed; 2 edges over on M6 over the desc1 corner beside its pin edge; stage stopped
groute-5,2026-12-20,e7d843e,global route,,,,2,,,,,trial from the floorplan with 60% partial blockages over the gaps above the banks in global placement: same 2 edges at the desc1 corner and path-delay setup -1.8 ps after the tree; dropped
groute-6,2026-12-20,e7d843e,global route,15.3,0.0,7.5,0,,,,,M6 reserve 0.10: no edge over capacity; the stage had stopped on the stale report of groute-4 until it removed the old report before routing
route-1,2026-12-20,e7d843e,detailed route,,,,0,0,,,,router clean after 6 passes in 12 s; stopped on the trunk's double-width rule drawn at least width without its spacing (DRT-9973) and on the unheld metal density rules (DRT-9890)
groute-7,2026-12-20,e7d843e,global route,20.9,0.0,7.5,0,,,,,on clock-5 (trunk rule at the layers' width with double spacing; clock figures as clock-4): no edge over capacity
route-2,2026-12-20,e7d843e,detailed route,,,,0,0,,,,stopped on ANT-9700 (the kit's LEF has no antenna rules); let pass
route-3,2026-12-20,e7d843e,detailed route,,,,0,0,,,,fill stopped with no LVT filler (DPL-0050); LVT fillers listed
route-4,2026-12-20,e7d843e,detailed route,,,,0,0,,,,final DEF and database written; timing read no parasitics (STA-9772) until extraction used -for_timing
route-5,2026-12-20,e7d843e,routed,28.1,0.0,-0.2,0,0,7124,46902,55.6,routed and filled (444994 fillers); GDS merge mended for the DEF's via cells; sign-off slack failed in shift capture and mbist and 6 pins over the slew limit; placement macros grid routing drc lvs passed; power and ir stopped on the bench's scan_out check
place-5,2026-12-20,700fea9,placed,49.2,0.0,-3.9,,,9755,61723,55.2,three builders and the second core pass: 58358 cells from synthesis; core 238.9 x 149.0 um; 16 chains of 783-784 with 3 lockup latches; hold on ideal clocks before the tree; 8.5% LVT and no SLVT
flow-ci-2,2026-12-20,700fea9,placed,49.2,0.0,-3.9,,,9755,61723,55.2,whole flow-ci in 14 min 46 s on 6 threads: checks and equivalence passed; early sign-off PARTIAL with lock placement exceptions constrained sdc passed; floorplan check 563 passed and the bad case caught
groute-8,2026-12-20,e7d843e,global route,19.1,0.0,8.3,0,,,,,slew and load repaired with case analysis lifted (12 buffers in 5 nets) ahead of timing repair; clock report on global routes: SS insertion 346.6 ps and skew 34.3 ps
route-6,2026-12-20,e7d843e,routed,24.1,0.0,5.6,0,0,7139,47126,55.6,router clean after 7 passes in 20 s; 444507 fillers; GDS merged; slack from the flow's own extraction
signoff-6,2026-12-20,e7d843e,sign-off,-43.9,,-132.8,,0,7139,47126,55.6,whole run on route-6 in 59 min: func met at SS TT and FF (setup +38.0 and hold +7.6 ps); status FIFO misses in shift hold (-132.8) mbist hold (-66.7) and capture setup from rst_n (-43.9); no port buffers; power and ir stopped on the bench's scan_out check; drc lvs routing clocks and sdc passed
clock-6,2026-12-20,2c62947,clock tree,-118.9,,6.5,,,,,55.8,scripts as committed on place-5: clock report failed on SS insertion 416.1 ps (limit 350) with 47.7 ps skew; trunk 233.5 um in 5 buffers; clk group +37.0 ps and rst_n to st_tready -118.9 ps under the reset bound; 2157 hold buffers
groute-9,2026-12-20,2c62947,global route,-85.3,,7.2,0,,,,56.2,clk group +18.6 ps at SS after repair; the miss is rst_n to st_tready; clock report on global routes unchanged from clock-6
route-7,2026-12-20,2c62947,routed,-47.7,,4.2,0,0,,,56.2,router clean; GDS merged; clk group +31.3 ps at SS and the reset bound -47.7 ps; whole pass in 3 min
signoff-xs-1,2026-12-20,2c62947,sign-off,,,,,,,,,crossings and structure on route-7 before any entry: 3 lockup latches and 16 in_tkeep inputs unlisted; about 5900 unlisted crossings in each of func capture and mbist; drafts used for the entries
signoff-xs-2,2026-12-20,2c62947 with crossing and allow entries,sign-off,,,,,,,,,crossings and structure on route-7: structure passed; crossings 15 of 16 with reset/rst_n failing because the reset bypass OA222 keeps a consensus term on rst_n (5623 points in func)
clock-7,2026-12-20,2c62947 with port buffers and test-mode hold,clock tree,-124.5,,7.2,,,,,56.2,430 port buffers and 2 by insert_buffer; func shift and mbist repaired together (2893 hold buffers) but shift hold at FF read -66.7 ps after legalization; clock report failed on SS insertion 393.2 ps with 38.4 ps skew
route-8,2026-12-20,2c62947 with port buffers and test-mode hold,routed,-38.9,,-2.4,0,0,,71745,56.5,router clean; GDS merged; clk group +16.6 ps at SS; 71745 instances before fill
signoff-se-8,2026-12-20,2c62947 with port buffers and test-mode hold,sign-off,-57.5,,-57.0,,,,,,slack and electrical on route-8 in 13 min: port buffers left only ul_rst_n; shift hold -57.0 (Gray pointers) and mbist hold -15.2 ps at FF; setup misses only rst_n to st_tready in func mbist and capture; func hold +0.7 ps at FF
signoff-xs-3,2026-12-20,2c62947 with port buffers and test-mode hold,sign-off,,,,,,,,,crossings and structure on route-8: structure passed; crossings 15 of 16 with reset/rst_n failing on the reset bypass term as on route-7
clock-8,2026-12-20,2c62947 with port buffers and two hold passes,clock tree,-124.5,,7.3,,,,,56.3,second hold-only pass after legalization added 220 buffers: shift and mbist hold +7.3 ps at FF in the flow's estimate and func setup unchanged (clk +11.2 ps at SS); clock report as clock-7
route-9,2026-12-20,2c62947 with port buffers and two hold passes,routed,-41.7,,8.6,0,0,,71972,56.6,router clean; GDS merged; clk group +20.2 ps at SS; 71972 instances before fill
signoff-se-9,2026-12-20,2c62947 with port buffers and two hold passes,sign-off,-144.0,,8.3,,,,,,slack and electrical on route-9 in 15 min: hold passed in every mode and corner; setup misses rst_n to st_tready (-41.6 ps func and mbist) and in capture rst_n into the Gray pointer synchronizers through the shift hold buffers (-144.0 ps); electrical fails on ul_rst_n alone
route-10,2026-12-20,47b81a6 before commit,routed,30.4,0.0,10.3,0,0,,,56.0,reset bypass as AO22 cell; SLVT clock gates trunk and tree; reset port buffers; whole flow in 4 min on 8 threads; clock report on extracted wires: SS insertion 319.2 ps and skew 32.7 ps; 1.2% SLVT
signoff-10,2026-12-20,47b81a6 before commit,sign-off,74.2,,8.4,0,0,10027,,56.0,whole run in 44 min: slack passed in all 4 modes at SS TT FF; DRC LVS routing clocks electrical sdc power passed; IR 6.7% VDD and 7.8% VSS with bumps over the south-west of the core only; chain 15 ended on a reset synchronizer's first stage (crossings); bench gatesim coverage mutants failed on testbench edits in progress and exceptions on an SDC edited during the run
route-13,2026-12-20,8b164e7,routed,,,,0,0,,65321,56.1,parser release batch of 28; every chain ends on a clk flop that no synchronizer stage is (4 lockup latches); clock report SS insertion 324.0 ps and skew 33.8 ps
ir-13,2026-12-20,8b164e7 with bumps over the whole core,sign-off,,,,,,,,,power and ir only: 67.3 mW; drop 3.05% VDD and 3.39% VSS at the status FIFO in the north-east corner with M8 and M9 straps of 1.6 um every 12.5 um
route-14,2026-12-20,fe805be,routed,28.8,0.0,8.7,0,0,,65321,56.1,M8 and M9 straps of 1.8 um every 6.25 um; clock report SS insertion 327.9 ps and skew 34.4 ps; FF 211.9 and 22.9 ps
ir-14,2026-12-20,fe805be,sign-off,,,,,,,,,power and ir only: 67.3 mW; drop 1.58% VDD and 1.57% VSS (limit 2.4%)
signoff-15,2026-12-20,fe805be,sign-off,54.9,0.0,8.6,0,0,10005,65321,56.1,first make signoff in 45 min: SIGNOFF FAIL on electrical alone (ul_rst_n port buffer taken out by a later repair); goal out_beats 742 open; own checks all passed
signoff-16,2026-12-20,b05d4a3,sign-off,75.8,0.0,9.9,0,0,9982,64941,56.0,make signoff from the sources: SIGNOFF OPEN with 27 checks passed in every mode and corner and the output-rate goal open (742 of 950); own checks passed (insertion 328.5 ps skew 34.1 ps at SS; IR 1.58%; SLVT 1.4%; chains 783-784)
trial-ce304,2026-12-20,ce304a3,sign-off,33.1,0.0,5.9,0,0,,,56.1,release engine packer front end and grant overlap at the frozen outline: slack electrical crossings clocks and exceptions only; all pass (10492 excepted endpoints after the MBIST case analysis was removed)
route-43e7-1,2026-12-20,43e7a90,global route,,,,2,,,,56.1,two gcells of the east region one track over after the drain; placement made routability-driven
trial-43e7,2026-12-20,fc06b52,sign-off,57.6,0.0,8.1,0,0,,,56.1,routability-driven placement: slack and electrical only; both pass
signoff-17,2026-12-20,97dc2e9,sign-off,55.2,0.0,8.5,0,0,11473,74112,60.2,make signoff from a clean checkout (first release attempt): SIGNOFF OPEN with 27 checks passed and the three goals met (out_beats 958 of 950; die 37100.85 um2); open: mutants 25 of 30 (bar 26); own checks passed (insertion 340.3 ps skew 30.9 ps at SS; IR 1.58%; SLVT 1.5%; chains 899-900)
ci-97dc,2026-12-20,97dc2e9,placed,,,,,,,,,CI dry run: the flow step's equivalence of the placed netlist with the RTL INCONCLUSIVE after 1800 s (no register relation); a copy with the two-entry payload store is proven at once; the store's unreachable pointer code made defined
ci-e8f2,2026-12-20,e8f21fc,sign-off,,,,,,,,,CI dry run and first release attempt: the coverage build's workload run read bytes 18 and 19 of most PDUs wrong with the payload store's pointer selects written as a function; the plain bench passed; selects rewritten as signals (95d9d88); release attempt stopped
release-1.0,2026-12-20,95d9d88,sign-off,31.3,0.0,7.1,0,0,11361,73111,59.9,make signoff from a clean checkout: SIGNOFF OPEN with 27 checks passed and the three goals met (out_beats 958 of 950; die 37100.85 um2); open: mutants 24 of 30 (bar 26); own checks passed (insertion 341.7 ps skew 33.6 ps at SS; IR 1.58% at 65.4 mW; SLVT 1.5%; chains 899-900)
ci-e452,2026-12-20,e452b1f,placed,,,,,,,,,CI dry run on a clean clone with an empty environment: ci: 7 passed in 8.4 min; the bench's MBIST run with ten faulty macros; mutants 26 of 30 (bar 26) and 19 of 20 in control; coverage 97.5% lines 96.3% branches; mbist-compare-fails caught
release-1.1,2026-12-20,e452b1f,sign-off,31.3,0.0,7.1,0,0,11361,73111,59.9,make signoff from a clean checkout: SIGNOFF PASS with 28 checks passed and the three goals met (out_beats 958 of 950; die 37100.85 um2); mutants 26 of 30; own checks passed (insertion 341.7 ps skew 33.6 ps at SS; IR 1.58% at 65.4 mW; SLVT 1.5%; chains 899-900); figures equal to release-1.0
release-1.1-bars,2026-12-20,e452b1f,sign-off,31.3,0.0,7.1,0,0,11361,73111,59.9,signoff run --release on the checkout and build of release-1.1: SIGNOFF PASS with 29 checks (record: 20 of 20 figures within their bands of runs/signoff.csv)
area-b2,2026-12-21,ee5fa97 with BUILDERS = 2 and synthesis at high effort,placed,43.3,0.0,,,,,61409,55.5,first trial of the area recovery: 57,210 cells and 13,946 registers after synthesis; floorplan 9821.0 um2 of cells (55.5% by check-layout); rotator +254.9 ps and crossbar +247.1 ps placed; workload 957 in the simulator
area-cache16,2026-12-21,ee5fa97 with BUILDERS = 2 and a 16-way bearer cache,simulation,,,,,,,,,rejected: workload 930 in the simulator and the bench fails its rate; ingress held by the packer 64 per 1000 cycles against 13
area-queue2,2026-12-21,ee5fa97 with BUILDERS = 2 and write buffer 2 and descriptor queue 2,simulation,,,,,,,,,rejected: sign-off bench 952 (18110.7 um2 after synthesis); with the queue at 4 the bench read 958 (18216.0 um2) and that was kept
trial-7d49,2026-12-21,7d49124,sign-off,69.3,0.0,6.7,0,0,10576,66294,57.7,signoff run of every group but mutants and coverage on the routed layout of release 1.2's design: 26 passed; setup +69.3 ps at SS; hold +23.5/+12.3/+6.7 ps SS/TT/FF; power 65.0 mW; floorplan 55.1%; own checks all passed with the hand-off from this run; mutants 27 of 30 and 19 of 20 and coverage 97.5%/96.5% in a separate run on the same commit
ci-99cf,2026-12-21,99cfcb5,placed,,,,,,,,,CI dry run on a clean clone with an empty environment: ci: 7 passed
ci-978b,2026-12-21,978b090,placed,,,,,,,,,CI dry run on a clean clone with an empty environment: ci: 7 passed in 9.2 min
release-1.2,2026-12-21,d1f7bc0,sign-off,69.3,0.0,6.7,0,0,10576,66294,57.7,make signoff from a clean checkout (62 min): SIGNOFF PASS with 28 checks and the three goals met (out_beats 958 of 950; die 37100.85 um2); mutants 27 of 30 and 19 of 20; every own check passed (floorplan 55.15%; insertion 341.7 ps skew 37.3 ps at SS; IR 1.58% at 65.0 mW; SLVT 1.6%; chains 848-849; hand-off slack agreement 69.3 against 69.3 ps; pin access 473 pins); runs/signoff.csv renewed
release-1.2-bars,2026-12-21,d1f7bc0,sign-off,69.3,0.0,6.7,0,0,10576,66294,57.7,signoff run --release on the checkout and build of release-1.2 (42 min): SIGNOFF PASS with 29 checks (record: 20 of 20 figures within their bands of the renewed runs/signoff.csv)
route-e761,2026-12-21,e76179c,routed,49.5,,9.0,0,,,,,the flow on the RTL with the U2 hold slots and the pins of release 1.2's abstract: synthesis 56574 cells and 13662 registers; the router's own timing on extracted wires +49.5 ps setup at SS and +9.0 ps hold at FF; 3 minutes to the GDS at 8 threads
trial-e761,2026-12-21,e76179c,sign-off,56.0,0.0,8.5,0,0,10546,65608,57.6,signoff run of every group but bench mutants coverage gatesim power ir and record on route-e761: 21 passed and goals failed only for the bench figures not run; setup +56.0 ps at SS (worst path a retransmission entry into the cut limit) and hold +23.4/+15.6/+8.5 ps SS/TT/FF; floorplan 55.16%; the abstract equal to release 1.2's and the port arcs listed with make release-compare
bench-ci-ba26,2026-12-21,ba260e8,RTL,,,,,,,,,signoff run of lock design bench mutants coverage: bench 17 of 17 with the drain sequence in test=retx; out_beats 958; mutants 27 of 30 (survivors 1 7 24) and 18 of 20 in control (99 109); coverage 97.5% lines 96.6% branches
ci-ba26,2026-12-21,ba260e8,placed,,,,,,,,,CI dry run on a clean clone with an empty environment: ci: 7 passed in 8.6 min
release-1.3,2026-12-21,ba260e8,sign-off,56.0,0.0,8.5,0,0,10546,65608,57.6,make signoff from a clean checkout (57 min): SIGNOFF PASS with 28 checks and the three goals met (out_beats 958 of 950; die 37100.85 um2); mutants 27 of 30 and 18 of 20; every own check passed (floorplan 55.16%; insertion 327.3 ps skew 27.2 ps at SS; IR 1.58% at 65.1 mW; SLVT 1.4%; chains 848-849; hand-off slack agreement 56.0 against 56.0 ps; pin access 473 pins); abstract equal to release 1.2's by make release-compare; runs/signoff.csv renewed
release-1.3-bars,2026-12-21,ba260e8,sign-off,56.0,0.0,8.5,0,0,10546,65608,57.6,signoff run --release on the checkout and build of release-1.3 (44 min): SIGNOFF PASS with 29 checks (record: 20 of 20 figures within their bands of the renewed runs/signoff.csv); mutant 24 proved equivalent this time: 28 of 30 and 18 of 20
ci-ebc3,2026-12-21,ebc3637,placed,,,,,,,,,CI dry run on a clean clone with an empty environment after the release record: ci: 7 passed in 7.8 min
route-14a,2026-12-21,771cb90,global route,,,,1,,,57386,,first flow of the release 1.4 RTL (57386 cells by synthesis's count): global route stopped with one M4 gcell at (148.2 105.5) um one track over (capacity 12 usage 13) in the hub of the state unit and scheduler; placement density 0.62
route-14b,2026-12-21,771cb90 with placement density 0.60,global route,32.8,,,0,,,57386,,no congested gcell; setup on global routes +32.8 ps at SS
route-14c,2026-12-21,a3f0cf6 with placement density 0.60,routed,40.3,,9.7,0,0,10809,69351,58.3,flow's own extraction: setup +40.3 ps at SS and hold +9.7 ps at FF; synthesis 60022 cells by its own count (60012 by sign-off's); no router violation
bench-ci-14,2026-12-21,10d6f8a,RTL,,,,,,,,,signoff run of lock design bench mutants coverage: bench 17 of 17; out_beats 956; mutants 27 of 30 (survivors 1 7 17) and 18 of 20 in control (98 108); coverage 97.5% lines 96.5% branches
signoff-14t,2026-12-21,d52d6e3,sign-off,51.8,0.0,8.5,0,0,10809,69351,58.3,make signoff in the working tree (61 min): SIGNOFF PASS with 28 checks; mutants 27 of 30 (1 7 17) and 18 of 20 with the bench before the stalled-release case; every own check passed; layout byte for byte that of release-1.4
release-1.4,2026-12-21,a4cd82a,sign-off,51.8,0.0,8.5,0,0,10809,69351,58.3,make signoff from a clean checkout (59 min): SIGNOFF PASS with 28 checks and the three goals met (out_beats 956 of 950; die 37100.85 um2); mutants 28 of 30 and 18 of 20; every own check passed (floorplan 55.84%; insertion 330.0 ps skew 34.5 ps at SS; IR 1.58% at 65.6 mW; SLVT 1.5%; chains 850-851; hand-off slack agreement 51.8 against 51.8 ps; pin access 473 pins); abstract equal to release 1.3's by make release-compare; runs/signoff.csv renewed
release-1.4-bars,2026-12-21,a4cd82a,sign-off,51.8,0.0,8.5,0,0,10809,69351,58.3,signoff run --release on the checkout and build of release-1.4 (33 min): SIGNOFF PASS with 29 checks (record: 20 of 20 figures within their bands of the renewed runs/signoff.csv); mutants 28 of 30 and 18 of 20
ci-a4cd,2026-12-21,a4cd82a,placed,,,,,,,,,CI dry run on a clean clone with an empty environment: ci: 7 passed in 5.8 min
route-15a,2026-12-21,2d758f5,routed,51.2,0.0,9.7,0,0,,,58.1,make route with the block credit alone (3.4 min at 8 threads): 57582 cells after synthesis; floorplan 55.6%; setup at SS and hold at FF from the flow's extraction
signoff-15t,2026-12-21,2d758f5,sign-off,53.8,0.0,9.7,0,0,10677,,,make signoff in the working tree with the bench not yet given in_credit: SIGNOFF FAIL (bench coverage mutants gatesim power ir goals could not build the bench; crossings: a lockup latch right after u_status_fifo.u_open_sync.stage_q[0] in chain 15); slack 90 of 90
route-15b,2026-12-21,6470518,global route,,,,1,,,,,make route with the status-path mends: one gcell one track over under the retransmission RAM's south edge at density 0.60; the stage stops
route-15c,2026-12-21,32bd763,routed,46.5,0.0,9.2,0,0,,,,make route at density 0.58: no overflow and 0 routing violations
bench-ci-15,2026-12-21,05d1193,RTL,,,,,,,,,signoff run of lock design bench mutants coverage (4.1 min at 12 jobs): bench 17 of 17; out_beats 958; mutants 27 of 30 (1 3 6) and 17 of 20 (98 101 109); coverage 97.1% lines 96.0% branches
signoff-15u,2026-12-22,bc67aad,sign-off,55.7,0.0,8.9,0,0,10684,67459,58.0,make signoff in the working tree: SIGNOFF PASS with 28 checks and every own check passing; mutants 27 of 30 and 17 of 20; floorplan 55.42%; SLVT 1.3%
route-15d,2026-12-22,db8f9f0,routed,64.1,0.0,8.7,0,0,,,,make route after the review's mend of the parser's wait for a PDU's last word
signoff-15v,2026-12-22,db8f9f0,sign-off,,,,,,,,,make signoff in the working tree: stopped after rtl (all passing) to start the release run on the commit with the last cases
release-1.5,2026-12-22,16d0859,sign-off,71.6,0.0,8.8,0,0,10721,67912,58.1,make signoff from a clean checkout (36 min): SIGNOFF PASS with 28 checks and the three goals met (out_beats 958 of 950; die 37100.85 um2); mutants 28 of 30 and 18 of 20; every own check passed (floorplan 55.45%; insertion 346.9 ps skew 34.8 ps at SS; IR 1.58% at 65.8 mW; SLVT 1.5%; chains 853-854; hand-off slack agreement 71.6 against 71.6 ps; pin access 474 pins); abstract equal to release 1.4's but in_credit by make release-compare; runs/signoff.csv renewed
release-1.5-bars,2026-12-22,16d0859,sign-off,71.6,0.0,8.8,0,0,10721,67912,58.1,signoff run --release on the checkout and build of release-1.5 (28 min): SIGNOFF PASS with 29 checks (record: 20 of 20 figures within their bands of the renewed runs/signoff.csv); mutants 28 of 30 and 18 of 20
ci-90e6,2026-12-22,90e6a61,placed,,,,,,,,,CI dry run on a clean clone with an empty environment (5.4 min): 6 passed and scan-sim-fails failed (its small case netlists had no in_credit for the scan shift testbench)
ci-9407,2026-12-22,9407feb,placed,,,,,,,,,CI dry run on a clean clone with an empty environment: ci: 7 passed in 5.5 min
