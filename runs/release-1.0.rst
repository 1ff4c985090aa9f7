Release 1.0
===========

The release run took a clean checkout of commit 95d9d88 with an empty build folder through
``make signoff``: synthesis to the merged GDS, the
hand-off views, the sign-off command with ``--record`` (8 jobs), and the project's own checks. It
took 67 minutes on 8 threads. The verdict is SIGNOFF OPEN, so the design is not signed off, and
``signoff run --release`` was not run.

Two runs came before it. signoff-17, the same flow on commit 97dc2e9, ended SIGNOFF OPEN with the
same 27 checks passed and 25 of 30 mutants, but the CI dry run of that commit found the flow step's
own equivalence of the placed netlist with the RTL undecided after 1,800 s: the payload store's
three-entry write ring left a select unknown at a pointer code that the ring never reaches. Its
first fix, the select written as a function (e8f21fc), failed the workload run of the coverage
build and that release attempt was stopped; the selects as assigned signals (95d9d88) pass both,
and the CI dry run of 95d9d88 passed all seven steps.

Verdict
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  structure    7 of 7 items passed, 59 s
   PASS  bench        17 of 17 items passed, 98 s
   PASS  design       14 of 14 items passed, 134 s
   PASS  crossings    15 of 15 items passed, 198 s
   PASS  coverage     11 of 11 items passed, 200 s
   PASS  equiv        6 of 6 items passed, 359 s
   PASS  lvs          7 of 7 items passed, 453 s
   PASS  rtl          6 of 6 items passed, 476 s
   PASS  placement    4 of 4 items passed, 816 s
   PASS  grid         7 of 7 items passed, 988 s
   PASS  parasitics   3 of 3 items passed, 1358 s
   PASS  electrical   25 of 25 items passed, 1359 s
   PASS  slack        90 of 90 items passed, 1364 s
   PASS  corners      17 of 17 items passed, 1364 s
   PASS  power        5 of 5 items passed, 1695 s
   PASS  gatesim      24 of 24 items passed, 1758 s
   PASS  routing      6 of 6 items passed, 2060 s
   PASS  macros       19 of 19 items passed, 2091 s
   PASS  drc          3 of 3 items passed, 2102 s
   PASS  ir           2 of 2 items passed, 2112 s
   OPEN  mutants      1 of 2 items passed, 2537 s
   PASS  exceptions   3 of 3 items passed, 3278 s
   PASS  clocks       44 of 44 items passed, 3280 s
   PASS  constrained  33 of 33 items passed, 3280 s
   PASS  sdc          40 of 40 items passed, 3281 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_out_beats_per_kcycle=958 bench_ingress_bound_beats_per_kcycle=988
   bench_grant_latency_cycles=12 synth_cells=62845 die_area_um2=37101 cell_area_um2=11361
   power_mw=65.416 setup_slack_ns=0.031264 hold_slack_ns=0.007072 timed_endpoints=1.2368e+05
   exceptions=20 excepted_endpoints=9696
   SIGNOFF OPEN bellbird (not signed off): 27 passed; open: mutants

The open row is the one of signoff/pending: the mutant bar, 25 of 30 caught over all modules
against 26 (24 of 30 in this run). The six survivors are listed there and in tests/README.rst (Mutants).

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
     - PASS: shift through all 16 chains from the handed-off STIL and netlist
   * - ``mbist-sim``
     - PASS: MBIST through the TAP from the committed patterns reads done and no fail flag
   * - ``mbist-fault-netlist``
     - PASS: one cell of ``u_fifo_ram`` unable to fall sets that macro's flag alone (MBIST_STATUS 801)
   * - ``reset-x``
     - PASS: no control output unknown after reset

``make handoff`` wrote every view and read each back (the abstract and both timing views into
OpenROAD with the netlist, each SPEF and each mode's SDC with the netlist, the physical netlist, and
the GDS into KLayout with its 473 port labels).

Figures
-------

The README's table carries this run's figures. Setup WNS at SS, TT and FF is +31.3, +308.0 and
+381.4 ps in func, capture and MBIST, and +3139.1, +3229.5 and +3282.1 ps in shift; hold WNS is
+24.0, +15.1 and +7.1 ps in every mode. The outline is the frozen one (die 37,100.85 um2 against the
goal's 37,101), at 57.4% utilization at the floorplan. The workload's power is 65.4 mW at TT and the
IR drop 1.58% against 2.4%.

Not run
-------

* ``signoff run --release``: the sign-off did not pass.
* Timing with cell delays in the netlist simulations; the scan shift and MBIST runs check function.
* Capture patterns from an ATPG tool.
* The checks seen failing on bad inputs (``handoff-readback-fails``, ``scan-sim-fails``,
  ``tap-checks-fail``) were not part of this run; CI runs the last two.
