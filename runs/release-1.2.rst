Release 1.2
===========

The release run took a clean checkout of commit d1f7bc0 with an empty build folder through
``make signoff``: synthesis to the merged GDS, the sign-off command with ``--record`` (8 jobs), the
hand-off views from that run's own parasitics, and the project's own checks. It took 62
minutes on 8 threads. The verdict is SIGNOFF PASS: the design is signed off.

Release 1.2 is the area recovery of release-1.1 (commit e452b1f) in the same outline, with no
function, rate or margin given up (runs/area-recovery.rst):

* two builders, as the specification plans them, in place of three (9874a85, runs/sizing.rst);
* a two-entry payload write buffer and four queued descriptor writes in place of three and six,
  and the unread retransmission-pending flags taken out of the RTL (9874a85);
* synthesis at high effort (7d49124).

It also changes the hand-off. The SPEF files are sign-off's own extraction, the timing views are
written from them, the read-back times the func mode at SS from the views and must agree with
sign-off's slack within 2 ps, every warning of a read-back is judged, the read-back's failing
cases and a pin-access check of the abstract run in ``make signoff`` (doc/integration.rst,
Hand-off views). check-layout prints the utilization at the floorplan (d1f7bc0).

Before it, the CI dry run ci-99cf (``.ci/run`` on a clean clone of commit 99cfcb5, which has the
design of d1f7bc0, with an empty HOME) passed all seven steps. While it ran, the CI dry run ci-978b
on commit 978b090 (the same design with this release's documents) passed all seven steps in 9.2
minutes. The layout is byte for byte that of run trial-7d49 on the same design (runs/runs.csv).

Verdict
-------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 41 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 52 s
   PASS  bench        17 of 17 items passed, 74 s
   PASS  placement    4 of 4 items passed, 77 s
   PASS  design       14 of 14 items passed, 110 s
   PASS  coverage     8 of 8 items passed, 167 s
   PASS  crossings    15 of 15 items passed, 216 s
   PASS  equiv        6 of 6 items passed, 331 s
   PASS  lvs          7 of 7 items passed, 488 s
   PASS  grid         7 of 7 items passed, 848 s
   PASS  rtl          6 of 6 items passed, 995 s
   PASS  parasitics   3 of 3 items passed, 1200 s
   PASS  electrical   25 of 25 items passed, 1201 s
   PASS  slack        90 of 90 items passed, 1205 s
   PASS  corners      17 of 17 items passed, 1205 s
   PASS  power        5 of 5 items passed, 1295 s
   PASS  gatesim      24 of 24 items passed, 1951 s
   PASS  ir           2 of 2 items passed, 2053 s
   PASS  drc          3 of 3 items passed, 2163 s
   PASS  macros       19 of 19 items passed, 2173 s
   PASS  routing      6 of 6 items passed, 2199 s
   PASS  mutants      2 of 2 items passed, 2490 s
   PASS  exceptions   3 of 3 items passed, 2921 s
   PASS  clocks       44 of 44 items passed, 2923 s
   PASS  constrained  33 of 33 items passed, 2923 s
   PASS  sdc          40 of 40 items passed, 2924 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_out_beats_per_kcycle=958 bench_ingress_bound_beats_per_kcycle=992
   bench_grant_latency_cycles=12 bench_small_sdu_beats_per_kcycle=359
   bench_backpressure_beats_per_kcycle=594 synth_cells=56855 die_area_um2=37101 core_area_um2=35412
   cell_area_um2=10576 wire_length_um=5.7988e+05 power_mw=65.049 period_ns=1.176
   setup_slack_ns=0.069321 hold_slack_ns=0.006728 timed_endpoints=1.1689e+05 exceptions=20
   excepted_endpoints=9674 max_delays_ns=33.21
   SIGNOFF PASS bellbird: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release bars
------------

``signoff run signoff/bellbird.toml -j 8 --release --out build/signoff-release`` then ran on the
same checkout and build, after ``make signoff`` had ended (42 minutes). It also ends SIGNOFF PASS,
with 29 checks: the same 28 and ``record``, whose 20 items compare the run's figures with
runs/signoff.csv as ``--record`` renewed it. No check was open or pending.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1886 s
   PASS  mutants      2 of 2 items passed, 2138 s
   PASS  exceptions   3 of 3 items passed, 2562 s
   PASS  clocks       44 of 44 items passed, 2563 s
   PASS  constrained  33 of 33 items passed, 2563 s
   PASS  sdc          40 of 40 items passed, 2565 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bellbird: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Before and after
----------------

Release-1.1 is release run release-1.1 (commit e452b1f). The sign-off figures are from each
release run's report, the utilization, tree and chain figures from the own checks, and the stall
accounting from ``make rates`` in the simulator (seed 1).

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.1
     - release-1.2
   * - cells after synthesis, macros not counted
     - 62,845
     - 56,855
   * - registers after synthesis
     - 14,475
     - 13,662
   * - clock gates after synthesis
     - 828
     - 758
   * - cells at the floorplan (um2), scan flip-flops / control logic / payload logic / other
     - 10,429.4 (5,271.7 / 3,596.3 / 760.7 / 800.7)
     - 9,681.9 (4,975.5 / 3,474.3 / 566.2 / 665.9)
   * - utilization at the floorplan (check-layout)
     - 57.3%
     - 55.1%
   * - placed cells, cell area (um2), utilization routed
     - 73,111, 11,360.9, 59.9%
     - 66,294, 10,576.3, 57.7%
   * - wire length (um)
     - 640,689
     - 579,879
   * - net capacitance, sign-off's extraction (pF)
     - 103.3
     - 92.9
   * - power at TT on the workload (mW), of which macros
     - 65.4, 51.1
     - 65.0, 51.0
   * - IR drop, VDD and VSS
     - 1.58% and 1.58% (11.1 mV)
     - 1.58% and 1.57% (11.1 mV)
   * - setup WNS at SS / TT / FF, func, capture and MBIST (ps)
     - +31.3 / +308.0 / +381.4
     - +69.3 / +270.2 / +357.6
   * - setup WNS in shift at SS / TT / FF (ps)
     - +3139.1 / +3229.5 / +3282.1
     - +3019.3 / +3299.4 / +3329.1
   * - hold WNS at SS / TT / FF, every mode (ps)
     - +24.0 / +15.1 / +7.1
     - +23.5 / +12.3 / +6.7
   * - clk insertion and skew at SS; at FF (ps)
     - 341.7 and 33.6; 220.3 and 21.0
     - 341.7 and 37.3; 222.7 and 23.7
   * - port registers from the mean arrival (ps)
     - within 11.4
     - within 10.7
   * - SLVT and LVT share of cells
     - 1.5%, 9.0%
     - 1.6%, 7.8%
   * - scan chains
     - 16 of 899 to 900, 4 lockup latches
     - 16 of 848 to 849, 4 lockup latches
   * - workload rate, ingress bound (beats per 1,000 cycles)
     - 958, 988
     - 958, 992
   * - simulator: rate / plan issued / grant wait / ingress held by pool / by packer / parser busy / release busy (per 1,000 cycles)
     - 957 / 958 / 3 / 18 / 13 / 236 / 808
     - 958 / 959 / 2 / 10 / 24 / 255 / 826
   * - grant latency, cycles
     - 12
     - 12
   * - mutants, all and control
     - 26 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - coverage, lines and branches
     - 97.5%, 96.3%
     - 97.5%, 96.5%

Timing and power
~~~~~~~~~~~~~~~~

Setup at SS gained 38 ps. The worst path is still the scheduler's segment cut (``u_sched.piece_sn``
to ``u_sched.bc_clear``), and with 6,000 fewer cells the placement is looser (wire length 9.5%
less). At TT and FF the worst setup paths are ``out_tready`` into the output stage's counters, a
port path, which lost 24 to 38 ps with the new placement and keeps over 250 ps.

Hold lost 0.5, 2.8 and 0.4 ps at SS, TT and FF. The flow repairs hold at SS and FF to a 5 ps
margin above the 8 ps uncertainty, and sign-off reads both corners a little above that margin in
both releases. At TT and FF the worst endpoint is now a port register of the status input
(``st_tdata[10]`` into ``u_status_fifo.wdata_q[10]``), whose hold is set by the input buffer that
repair sizes; in release-1.1 it was ``scan_in[0]`` into its first flop at FF and ``st_tdata[44]`` at
TT. At SS it is a shift path inside the scheduler (``u_sched.piece_sn[14]`` into the scan input of
``u_sched.tail_sn[16]``), against ``scan_in[9]`` before. TT is not a repair corner and lies between
the two. No endpoint is under the margin that the flow aims at, and no hold exception was added.

The workload's power fell by 0.4 mW only. The ten macros take 51.0 mW of the 65.0 mW at TT (each
256x128 at 3 mW and each other macro at 2 mW at full load, as the specification takes them, and the
kit's typical views), so the logic's share is 14.0 mW, down from 14.3 mW, with the clock tree at
5.0 mW. Two builders do the work of three, so the builders' switching does not fall with their
count. The IR drop follows the power and stays at 1.58%.

Mutants
-------

The RTL changed, so the draw is new. Of its 30 mutants over all modules 27 were caught (a thirty-
first was proved equivalent and replaced), and 19 of 20 in control (one set aside by rule). The
survivors are 1 (the scheduler's ``!after_more`` inverted in ``final_after``) and 7 (bit 4 of the
scheduler's read-ahead bearer stuck at 0 in the release engine's hold check), the same two changes
that survived in release-1.1 as 1 and 8 and that move only timing that the specification leaves
free, and 17 (the clock switch's reset value, as before). Release-1.1's survivor 4, the payload
store's clamp of a write-ring pointer code, was not drawn. The control survivor is 109 as before,
and control mutant 99 (the packer's ``if (front_resp)`` stuck at 1) was set aside by the check's
rule this time. In a clean rebuild of release-1.1 it had survived once (18 of 20) where an earlier
run had proved it equivalent.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``handoff``
     - PASS: every view written and read back; the views' worst func setup slack at SS 69.3 ps against sign-off's 69.3 ps, on sign-off's SPEF (92.9 pF)
   * - ``clock-report-final``
     - PASS: clk insertion 341.7 ps and skew 37.3 ps at SS, 222.7 and 23.7 ps at FF; port registers within 10.7 ps of the mean
   * - ``check-layout``
     - PASS: the frozen outline, 55.15% at the floorplan, 66,294 cells, SLVT 1.6%, LVT 7.8%, utilization 57.7% routed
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
     - PASS: all eleven bad views caught, among them the SPEF with 10% more capacitance (61.8 ps, 7.5 ps off)
   * - ``pin-access``
     - PASS: all 473 pins of the abstract reached with no violation; the block off the tracks' grid fails (DRT-0073)

Not run
-------

* Timing with cell delays in the netlist simulations; the scan shift and MBIST runs check function.
* Capture patterns from an ATPG tool.
* The utilization at the floorplan is 55.1%, above the specification's 54% (runs/area-recovery.rst,
  Where it ends).
