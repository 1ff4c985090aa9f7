Release 1.3
===========

The release run took a clean checkout of commit ba260e8 with an empty build folder through
``make signoff``: synthesis to the merged GDS, the sign-off command with ``--record`` (8 jobs), the
hand-off views from that run's own parasitics, and the project's own checks. It took 57 minutes on
8 threads. The verdict is SIGNOFF PASS: the design is signed off.

Release 1.3 is a functional ECO of release 1.2 (commit d1f7bc0). While ``out_tready`` was low, a
bearer's last planned beat could wait in the scheduler's plan register after the bearer's hold had
ended, so a re-establishment or an acknowledgement of the bearer could free the beat's block, and a
new SDU written into it was sent under the old header (design review, U2). The changes:

* two more hold slots in the scheduler, which hold the bearer of the plan register and of the held
  last beat while that plan reads blocks, until the output stage takes it (8ba47c8), and a
  top-level assertion that no block returns to the free list while the plan register reads it
  (666c198);
* the state pipeline model with the new rule and its check (1c5fcc6), the sweep of every path that
  frees a block against every reader (rows V1 to V21) and a review of the change (rows W1 to W4)
  in doc/design_review.rst;
* the interface specification's wait at the ports, and two clarifications found on the way (beats
  at an MBIST start, ``ul_clk`` during a core reset);
* the drain sequence of the testbench at the end of ``test=retx``, which fails on release 1.2's RTL
  and passes with the fix, and a new case for mutant 17 in ``test=resets`` (ba260e8);
* every signal pin placed at its position in release 1.2's abstract, since the changed netlist had
  moved 418 of 473 pins under ``place_pins``, and ``make release-compare`` (e76179c).

The fix adds no register. Its comparators add 13.2 um2 to the control logic at the floorplan
(3,487.5 against 3,474.3 um2). Synthesis gives 291 cells fewer than release 1.2, because the
mapping of the scheduler and the state unit moved with the changed logic.

The CI dry run ci-ba26 (``.ci/run`` on a clean clone of commit ba260e8 with an empty HOME) passed
all seven steps in 8.6 minutes before the release. The layout is byte for byte that of run
route-e761 on commit e76179c (runs/runs.csv), whose RTL differs from the release's by comments and
the assertion only.

Reproducing the fault
---------------------

The drain sequence of ``test=retx`` (also ``+test=drain`` alone) fails on the RTL of release 1.2
(commit f7c1d03, whose RTL equals d1f7bc0's) in 8 of 64 re-establishment rounds and 12 of 96
acknowledgement rounds, for every seed from 1 to 30, always where seven beats of the bearer were
left when ``out_tready`` fell. With seed 1 the first errors are:

.. code-block:: text

   grant 3: bearer 213 SN 0 SO 0: byte 96 is d5, expected 5e (payload)
   grant 71: bearer 215 SN 3 SO 0: byte 96 is 24, expected 3b (payload)
   grant 286: bearer 220 SN 0 SO 0: byte 128 is e7, expected 5d (payload)

The third is the random part, whose first error came after 1,237 to 76,670 cycles (median 14,207)
over seeds 1 to 30, so its 60 episodes are about twice the latest. On the fixed RTL all pass, and
``make drain-hold-fails`` (the slots tied off) sees the rounds fail and ``a_plan_block_live`` fire 39
times. The state pipeline model finds the case in 2,822 states without ``FIX_PLAN_HOLD`` and none in
692,486 states with it (doc/protocol_models.rst).

Verdict
-------

.. code-block:: text

   PASS  bench        17 of 17 items passed, 110 s
   PASS  coverage     8 of 8 items passed, 156 s
   PASS  lvs          7 of 7 items passed, 406 s
   PASS  equiv        6 of 6 items passed, 489 s
   PASS  rtl          6 of 6 items passed, 867 s
   PASS  power        5 of 5 items passed, 968 s
   PASS  slack        90 of 90 items passed, 1035 s
   PASS  ir           2 of 2 items passed, 1472 s
   PASS  gatesim      24 of 24 items passed, 1977 s
   PASS  drc          3 of 3 items passed, 2114 s
   PASS  mutants      2 of 2 items passed, 2334 s
   PASS  clocks       44 of 44 items passed, 2532 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_out_beats_per_kcycle=958 bench_ingress_bound_beats_per_kcycle=988
   bench_grant_latency_cycles=12 bench_small_sdu_beats_per_kcycle=360
   bench_backpressure_beats_per_kcycle=594 synth_cells=56564 die_area_um2=37101 core_area_um2=35412
   cell_area_um2=10546 wire_length_um=5.7927e+05 power_mw=65.104 period_ns=1.176
   setup_slack_ns=0.056 hold_slack_ns=0.008451 timed_endpoints=1.1689e+05 exceptions=20
   excepted_endpoints=9674 max_delays_ns=33.21
   SIGNOFF PASS bellbird: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lock, size, structure, placement, design, grid, crossings, parasitics, electrical, corners,
routing, macros, exceptions, constrained and sdc passed as well (28 in all).

Release bars
------------

``signoff run signoff/bellbird.toml -j 8 --release --out build/signoff-release`` then ran on the
same checkout and build, after ``make signoff`` had ended (44 minutes). It also ends SIGNOFF PASS,
with 29 checks: the same 28 and ``record``, whose 20 items compare the run's figures with
runs/signoff.csv as ``--record`` renewed it. No check was open or pending.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1999 s
   PASS  mutants      2 of 2 items passed, 2258 s
   PASS  exceptions   3 of 3 items passed, 2598 s
   PASS  clocks       44 of 44 items passed, 2599 s
   PASS  constrained  33 of 33 items passed, 2599 s
   PASS  sdc          40 of 40 items passed, 2600 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bellbird: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its mutant check drew the same 30 and this time proved mutant 24 equivalent and replaced it, so it
caught 28 of 30 (survivors 1 and 7) and 18 of 20 in control (99 and 109).

Before and after
----------------

Release-1.2 is release run release-1.2 (commit d1f7bc0). The sign-off figures are from each
release run's report, the utilization, tree and chain figures from the own checks, the cell classes
from ``make area-classes`` and the stall accounting from ``make rates`` in the simulator (seed 1).

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.2
     - release-1.3
   * - cells and registers after synthesis, macros not counted
     - 56,855 and 13,662
     - 56,564 and 13,662
   * - cells at the floorplan (um2), scan flip-flops / control logic / payload logic / other
     - 9,681.9 (4,975.5 / 3,474.3 / 566.2 / 665.9)
     - 9,684.0 (4,975.5 / 3,487.5 / 567.9 / 653.1)
   * - utilization at the floorplan (check-layout), against the specification's 54%
     - 55.15%
     - 55.16%
   * - placed cells, cell area (um2), utilization routed
     - 66,294, 10,576.3, 57.7%
     - 65,608, 10,545.8, 57.6%
   * - wire length (um), net capacitance of sign-off's extraction (pF)
     - 579,879, 92.9
     - 579,271, 92.5
   * - power at TT on the workload (mW), of which macros
     - 65.0, 51.0
     - 65.1, 51.0
   * - IR drop
     - 1.58%
     - 1.58% (11.0 mV)
   * - setup WNS at SS / TT / FF, func, capture and MBIST (ps)
     - +69.3 / +270.2 / +357.6
     - +56.0 / +289.4 / +372.4
   * - setup WNS in shift at SS / TT / FF (ps)
     - +3019.3 / +3299.4 / +3329.1
     - +3008.1 / +3302.2 / +3330.1
   * - hold WNS at SS / TT / FF, every mode (ps)
     - +23.5 / +12.3 / +6.7
     - +23.4 / +15.6 / +8.5
   * - clk insertion and skew at SS; at FF (ps)
     - 341.7 and 37.3; 222.7 and 23.7
     - 327.3 and 27.2; 212.8 and 20.3
   * - port registers from the mean arrival (ps)
     - within 10.7
     - within 12.2
   * - SLVT and LVT share of cells
     - 1.6%, 7.8%
     - 1.4%, 10.6%
   * - scan chains
     - 16 of 848 to 849, 4 lockup latches
     - 16 of 848 to 849, 4 lockup latches (chains 6, 11 and 15)
   * - workload rate, ingress bound (beats per 1,000 cycles)
     - 958, 992
     - 958, 988
   * - simulator: rate / plan issued / grant wait / ingress held by pool / by packer / parser busy / release busy (per 1,000 cycles)
     - 958 / 959 / 2 / 10 / 24 / 255 / 826
     - 957 / 958 / 2 / 7 / 25 / 234 / 825
   * - grant latency, cycles
     - 12
     - 12
   * - mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 18 of 20
   * - coverage, lines and branches
     - 97.5%, 96.5%
     - 97.5%, 96.6%

The ingress bound is a figure of the run's packets, and the driver sends each SDU to the emptier of
two bearers by what the design has stored, so the packets follow the design's timing. It moved from
992 to 988, and the rate is 958 in both.

Timing
~~~~~~

Setup at SS lost 13.3 ps, and the record explains it by placement alone. The worst path is now a
retransmission entry read into the scheduler's cut limit (``u_retx.sch_rd_data[32]`` to
``u_sched.lim_q[16]``, +56.0 ps), where release 1.2's was the segment cut into ``bc_clear``
(+69.3 ps), which now has more. Neither path passes through the new comparators. The review of the change timed the hold slots'
paths on the placed database at SS with ideal clocks and found 458 ps of slack into the state unit
and 218 ps into the release engine. The netlist changed by a few hundred cells, the
pins are where they were, and the placer put the scheduler's cut logic differently. The port
registers moved 1.5 ps further from the mean and stay within the 25 ps of the plan.

Hold improved by 3.3 ps at TT and 1.8 ps at FF and lost 0.1 ps at SS. The flow repairs hold at SS
and FF to its margin, so the figures move with the endpoints that repair leaves last.

Mutants
-------

The RTL changed, so the draw is new. 27 of 30 were caught over all modules and 18 of 20 in
control, against bars of 85% and 70%. The survivors are 1 and 7 (timing that the interface
specification leaves free, as before), 24 (the budget flag of an 18-bit bearer without an SO field
inverted for the grant's first listed bearer only, which no decision reads after the take) and
control 99 and 109. The mutant check of the release bars' run proved 24 equivalent, as the
testbench notes had argued. Release 1.2's survivor 17 was not drawn, and a new case of ``test=resets``
catches it (``make switch-reset-fails``). The reasons are in tests/README.rst, section Mutants.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``handoff``
     - PASS: every view written and read back; the views' worst func setup slack at SS 56.0 ps against sign-off's 56.0 ps, on sign-off's SPEF (92.5 pF)
   * - ``clock-report-final``
     - PASS: clk insertion 327.3 ps and skew 27.2 ps at SS, 212.8 and 20.3 ps at FF; port registers within 12.2 ps of the mean
   * - ``check-layout``
     - PASS: the frozen outline, 55.16% at the floorplan, 65,608 cells, SLVT 1.4%, LVT 10.6%, utilization 57.6% routed
   * - ``scan-chains``
     - PASS: 16 chains, 13,577 cells, 4 lockup latches, 848 to 849 flip-flops a chain
   * - ``scan-sim``
     - PASS: 1,970 shift cycles through all 16 chains from the handed-off STIL and netlist
   * - ``mbist-sim``
     - PASS: 140 TDO bits of the committed patterns in 2,020 ``tck`` cycles
   * - ``mbist-fault-netlist``
     - PASS: one cell of ``u_fifo_ram`` unable to fall sets that macro's flag alone (MBIST_STATUS 801)
   * - ``reset-x``
     - PASS: no unknown control output in 1,000 ``clk``, 578 ``ul_clk`` and 59 ``tck`` cycles
   * - ``handoff-readback-fails``
     - PASS: all eleven bad views caught, among them the SPEF with 10% more capacitance (47.1 ps, 8.9 ps off)
   * - ``pin-access``
     - PASS: all 473 pins of the abstract reached with no violation; the block off the tracks' grid fails (DRT-0073)

Against release 1.2's views
---------------------------

``make release-compare RELEASE_BASE=...`` ran on the release's views against those of release
1.2's own release run (a clean checkout of commit d1f7bc0 built by ``make signoff``), and
``make release-compare-fails`` saw a moved pin and a view with the TAP's arcs on ``clk`` fail:

.. code-block:: text

   ABSTRACT SAME outline 241.92 x 153.36 um, 475 pins with 597 shapes, layers and rectangles equal
   LIBERTY LARGEST st      +107.44 ps  st_tvalid from ul_clk setup_rising fall_constraint
   LIBERTY SAME ARCS 915 arcs, largest shift +252.44 ps (tck minimum_period rise_constraint)
   LIBERTY SAME ARCS 915 arcs, largest shift +117.86 ps (tck minimum_period rise_constraint)
   CAUGHT: a moved pin and a timing view with the TAP's arcs on clk

doc/integration.rst lists the largest shift of each port group. The largest of all is the TAP
clock's minimum period, against its 20 ns period.

Not run or open
---------------

* Timing with cell delays in the netlist simulations; the scan shift and MBIST runs check function.
* Capture patterns from an ATPG tool.
* The utilization at the floorplan is 55.16%, above the specification's 54% (runs/area-recovery.rst,
  Where it ends).
* Two listed misses of the testbench found while writing the drain sequence (tests/README.rst): an
  acknowledgement of an SN that its serving grant has already sent is judged stale
  (``+test=status_in_grant``), and with seed 1 a NACK of a bearer that already holds entries makes
  the RTL and the model disagree on the SO of a retransmission (``+test=drain +nack_with_entries``).
  Neither run is in the sign-off bench.
* Hold slot 4 alone is not exercised at the ports; with only it tied off the drain sequence passes.
