Release 1.0
===========

The release run took a clean checkout of commit 97dc2e9 (the RTL of 91c7977, the bench with its
rate check) with an empty build folder through ``make signoff``: synthesis to the merged GDS, the
hand-off views, the sign-off command with ``--record`` (8 jobs), and the project's own checks. It
took 67 minutes on 8 threads. The verdict is SIGNOFF OPEN, so the design is not signed off, and
``signoff run --release`` was not run.

Verdict
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 65 s
   PASS  structure    7 of 7 items passed, 84 s
   PASS  bench        17 of 17 items passed, 103 s
   PASS  placement    4 of 4 items passed, 112 s
   PASS  design       14 of 14 items passed, 131 s
   PASS  coverage     11 of 11 items passed, 236 s
   PASS  crossings    15 of 15 items passed, 262 s
   PASS  equiv        6 of 6 items passed, 499 s
   PASS  grid         7 of 7 items passed, 562 s
   PASS  lvs          7 of 7 items passed, 617 s
   PASS  rtl          6 of 6 items passed, 679 s
   PASS  electrical   25 of 25 items passed, 1489 s
   PASS  parasitics   3 of 3 items passed, 1491 s
   PASS  corners      17 of 17 items passed, 1495 s
   PASS  slack        90 of 90 items passed, 1496 s
   PASS  power        5 of 5 items passed, 1666 s
   PASS  gatesim      24 of 24 items passed, 1745 s
   PASS  macros       19 of 19 items passed, 1784 s
   PASS  ir           2 of 2 items passed, 2132 s
   PASS  routing      6 of 6 items passed, 2171 s
   PASS  drc          3 of 3 items passed, 2194 s
   OPEN  mutants      1 of 2 items passed, 2552 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  exceptions   3 of 3 items passed, 3258 s
   PASS  clocks       44 of 44 items passed, 3259 s
   PASS  constrained  33 of 33 items passed, 3259 s
   PASS  sdc          40 of 40 items passed, 3260 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_out_beats_per_kcycle=958 bench_ingress_bound_beats_per_kcycle=988
   bench_grant_latency_cycles=12 synth_cells=62947 die_area_um2=37101 cell_area_um2=11473
   power_mw=65.601 setup_slack_ns=0.055177 hold_slack_ns=0.008475 timed_endpoints=1.2368e+05
   exceptions=20 excepted_endpoints=9696
   SIGNOFF OPEN bellbird (not signed off): 27 passed; open: mutants

The open row is the one of signoff/pending: the mutant bar, 25 of 30 caught over all modules
against 26. The five survivors are listed there and in tests/README.rst (Mutants).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``clock-report-final``
     - PASS: clk insertion 340.3 ps and skew 30.9 ps at SS, 222.4 and 21.7 ps at FF; port registers within 13.5 ps of the mean
   * - ``check-layout``
     - PASS: the frozen outline, 74,112 cells, SLVT 1.5%, LVT 8.4%, utilization 60.2% routed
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

The README's table carries this run's figures. Setup WNS at SS, TT and FF is +55.2, +298.2 and
+370.5 ps in func, capture and MBIST, and +3064.2, +3296.3 and +3329.1 ps in shift; hold WNS is
+31.6, +16.7 and +8.5 ps in every mode. The outline is the frozen one (die 37,100.85 um2 against the
goal's 37,101), at 57.5% utilization at the floorplan.

Not run
-------

* ``signoff run --release``: the sign-off did not pass.
* Timing with cell delays in the netlist simulations; the scan shift and MBIST runs check function.
* Capture patterns from an ATPG tool.
* The checks seen failing on bad inputs (``handoff-readback-fails``, ``scan-sim-fails``,
  ``tap-checks-fail``) were not part of this run; CI runs the last two.
