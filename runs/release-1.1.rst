Release 1.1
===========

The release run took a clean checkout of commit e452b1f with an empty build folder through
``make signoff``: synthesis to the merged GDS, the hand-off views, the sign-off command with
``--record`` (8 jobs), and the project's own checks. It took 56 minutes on 8 threads. The verdict
is SIGNOFF PASS: the design is signed off.

Commit e452b1f has the RTL, constraints and flow of release-1.0 (commit 95d9d88). What changed is
the testbench: the macro models take a faulty cell from plusargs, and ``+test=mbist`` ends with
MBIST on ten faulty macros, which must read done with all ten fail flags set (commit be72f90,
tests/README.rst). That catches the two MBIST compare mutants that release-1.0 left, so the mutant
bar is met, and the pending list, whose last row it was, is gone (e452b1f). The layout came out the
same: every figure below, the own checks' results and the routed picture equal release-1.0's, and
``--record`` left runs/signoff.csv unchanged.

Before it, the CI dry run ci-e452 (``.ci/run`` on a clean clone of e452b1f, with an empty HOME
and no other environment) passed all seven steps in 8.4 minutes, with
mutants 26 of 30 and coverage 97.5% of lines and 96.3% of branches.

Verdict
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 36 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 50 s
   PASS  placement    4 of 4 items passed, 69 s
   PASS  bench        17 of 17 items passed, 113 s
   PASS  design       14 of 14 items passed, 136 s
   PASS  crossings    15 of 15 items passed, 177 s
   PASS  coverage     8 of 8 items passed, 195 s
   PASS  lvs          7 of 7 items passed, 414 s
   PASS  grid         7 of 7 items passed, 437 s
   PASS  equiv        6 of 6 items passed, 442 s
   PASS  rtl          6 of 6 items passed, 466 s
   PASS  parasitics   3 of 3 items passed, 1041 s
   PASS  electrical   25 of 25 items passed, 1042 s
   PASS  slack        90 of 90 items passed, 1048 s
   PASS  corners      17 of 17 items passed, 1048 s
   PASS  power        5 of 5 items passed, 1370 s
   PASS  ir           2 of 2 items passed, 1763 s
   PASS  routing      6 of 6 items passed, 1941 s
   PASS  macros       19 of 19 items passed, 1965 s
   PASS  gatesim      24 of 24 items passed, 1995 s
   PASS  drc          3 of 3 items passed, 2083 s
   PASS  mutants      2 of 2 items passed, 2360 s
   PASS  exceptions   3 of 3 items passed, 2857 s
   PASS  constrained  33 of 33 items passed, 2858 s
   PASS  clocks       44 of 44 items passed, 2858 s
   PASS  sdc          40 of 40 items passed, 2860 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_out_beats_per_kcycle=958 bench_ingress_bound_beats_per_kcycle=988
   bench_grant_latency_cycles=12 bench_small_sdu_beats_per_kcycle=359
   bench_backpressure_beats_per_kcycle=592 synth_cells=62845 die_area_um2=37101 core_area_um2=35412
   cell_area_um2=11361 wire_length_um=6.4069e+05 power_mw=65.416 period_ns=1.176
   setup_slack_ns=0.031264 hold_slack_ns=0.007072 timed_endpoints=1.2368e+05 exceptions=20
   excepted_endpoints=9696 max_delays_ns=33.21
   SIGNOFF PASS bellbird: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The report's other figures: mutants 86.7% of 30 over all modules (26) and 95% of 20 in control
(19); coverage 97.5% of lines and 96.3% of branches; IR drop 1.58% (11.1 mV).

Release bars
------------

``signoff run signoff/bellbird.toml -j 8 --release --out build/signoff-release`` then ran on the
same checkout and build, after ``make signoff`` had ended (51 minutes). It also ends SIGNOFF PASS,
with 29 checks: the same 28 and ``record``, whose 20 items compare the run's figures with
runs/signoff.csv. No check was open or pending.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2376 s
   PASS  exceptions   3 of 3 items passed, 3037 s
   PASS  constrained  33 of 33 items passed, 3038 s
   PASS  clocks       44 of 44 items passed, 3038 s
   PASS  sdc          40 of 40 items passed, 3039 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bellbird: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Mutants
-------

The draw is release-1.0's. Caught since then: 11 (the compare bit of the FIFO RAM's MBIST command
stage stuck at 0) and 13 (the state RAM's compare taken on writes), both by ``+test=mbist``, which
read MBIST_STATUS as 011111111101 and 111011111101 against 111111111101. The survivors are 1 and 8
(a final state operation one state later; one bit of the release engine's compare against the
scheduler's holds), which move only timing that the specification leaves free, 4 (the payload
store's clamp of a write-ring pointer code that the ring never reaches; the proof of no effect did
not end in time) and 17 (a reset value of the FIFO clock switch that no port sees), and control
mutant 109 (one bit of the head select behind the write hold).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``clock-report-final``
     - PASS: clk insertion 341.7 ps and skew 33.6 ps at SS, 220.3 and 21.0 ps at FF; port registers within 11.4 ps of the mean
   * - ``check-layout``
     - PASS: the frozen outline, 73,111 cells, SLVT 1.5%, LVT 9.0%, utilization 59.9% routed
   * - ``scan-chains``
     - PASS: 16 chains, 14,390 cells, 4 lockup latches, 899 to 900 flip-flops a chain
   * - ``scan-sim``
     - PASS: 2,072 shift cycles through all 16 chains from the handed-off STIL and netlist
   * - ``mbist-sim``
     - PASS: 140 TDO bits of the committed patterns in 2,020 ``tck`` cycles
   * - ``mbist-fault-netlist``
     - PASS: one cell of ``u_fifo_ram`` unable to fall sets that macro's flag alone (MBIST_STATUS 801)
   * - ``reset-x``
     - PASS: no unknown control output in 1,000 ``clk``, 578 ``ul_clk`` and 59 ``tck`` cycles

``make handoff`` wrote every view and read each back, as in release-1.0.

Figures
-------

The README's table carries this run's figures. Setup WNS at SS, TT and FF is +31.3, +308.0 and
+381.4 ps in func, capture and MBIST; in shift the worst setup is the ``tdo`` output at +3139.1,
+3229.5 and +3282.1 ps. Hold WNS is +24.0, +15.1 and +7.1 ps at SS, TT and FF in every mode
(the slack check's items in the report). The outline is the frozen one (die
37,100.85 um2 against the goal's 37,101). The workload's power is 65.4 mW at TT and the IR drop
1.58% against 2.4%.

Not run
-------

* Timing with cell delays in the netlist simulations; the scan shift and MBIST runs check function.
* Capture patterns from an ATPG tool.
* The checks seen failing on bad inputs (``handoff-readback-fails``, ``scan-sim-fails``,
  ``tap-checks-fail``) were not part of this run; CI ran the last two on the same commit.
