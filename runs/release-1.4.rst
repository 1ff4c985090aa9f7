Release 1.4
===========

The release run took a clean checkout of commit a4cd82a with an empty build folder through
``make signoff``: synthesis to the merged GDS, the sign-off command with ``--record`` (8 jobs), the
hand-off views from that run's own parasitics, and the project's own checks. It took 59
minutes on 8 threads. The verdict is SIGNOFF PASS: the design is signed off.

Release 1.4 is a functional ECO of release 1.3 (commit ba260e8) in the same outline, with every
pin where it was. Top-level verification of release 1.3 found nine faults at the ports, each on
legal input. Two hung the block, and the others dropped or delayed status information, broke the
12-cycle bound or misread a status PDU. The changes:

* an SDU that waits for blocks is rejected after 65,536 cycles with the status path idle, so the
  CONFIG behind it that would free the blocks can act (80c0ce8);
* the parser's PEEK is refused while a grant holds the bearer, the lowest NACK of a report holds
  TX_NEXT_ACK whatever the order, the word count of a PDU takes N up to 65,535, and
  ``STATUS_MALFORMED`` is only ever set (2dcb82d);
* the pending code gives each bearer's next header exactly (row bit 127 for a retransmission head
  that starts past SO 0, the partly sent flag for new data), a row read that finds its bearer
  emptied is passed over, and no grant is taken from a TXACK of a bearer with entries to the end of
  its purge (5935838);
* the head wait of a new-data cut ends when the walk has queued its stop piece, and each pending-NACK
  flag has an owner (entry bit 57, the parser's test and set in one cycle, the scheduler's test on
  the same port) (771cb90);
* after the review of these mends (doc/design_review.rst, X1 to X3), a re-establishment and a POST
  are refused while a grant opens and no grant is taken while such an operation is on its way to the
  pending flags (a3f0cf6);
* a directed case for each fault, each failing on release 1.3 (c020ab1, 80c0ce8, 2dcb82d, 10d6f8a,
  a4cd82a), the message model with the flag ownership and NACKs in either order (3d25411), and the
  interface specification, the plan and the testbench notes (d6716bd, 45c16be, d022a1b, 10d6f8a);
* a placement density of 0.60, since the first global route of the new netlist left one gcell one
  track over (adbb71f).

The mends add 25 flip-flops (the 16-bit count of the bounded wait among them). Synthesis gives
60,012 cells against 56,564, 242 um2 more cell area, 154 um2 of it in control logic.

The trial run signoff-14t, ``make signoff`` in the working tree at commit d52d6e3, ended SIGNOFF
PASS with every own check passing (61 minutes). Its layout is byte for byte the release's (the same
SHA-256 of the routed DEF and of the synthesized netlist), since the RTL differs by comments only,
and the release's figures below equal the trial's wherever the bench is not involved.

Reproducing the faults
----------------------

Each case runs in the sign-off bench inside the run named, and alone under its own name. On the RTL
of release 1.3 (commit 1e7868f, whose RTL is ba260e8's) with this testbench, seed 1, in the
simulator, every case fails with the first error given, and ``test=ingress``, ``test=resets``,
``test=status``, ``test=retx`` and ``test=grants`` of the sign-off's twelve runs fail. On the release
RTL all pass.

.. list-table::
   :header-rows: 1

   * - fault
     - case (run)
     - first error on release 1.3
   * - a grant at an open SDU's short tail is never answered
     - ``open_short_tail`` (``test=grants``)
     - ``open SDU of 34 bytes for bearer 52, 32 stored, grant from SO 21: grant 1 unanswered 200 cycles after it was taken``, with ``a_first_plan``
   * - a re-establishment behind an SDU that waits for blocks never acts
     - ``reestablish_behind_waiting_sdu`` (``test=ingress``)
     - ``SDU of bearer 21 still waits 66536 cycles after the status path went idle, 3 payload beats taken, the CONFIG of bearer 20 not taken``
   * - status PDUs that wait for a grant are judged on the state before it
     - ``status_in_grant`` (``test=grants``)
     - ``grant 2: bearer 7 SN 0 SO 0: byte 0 is c0, expected 80 (header)``, and ``DIAG 00001000, expected 00000000`` for the acknowledgement
   * - the first beat comes late behind bearers that send nothing
     - ``leading_empty`` (``test=grants``)
     - ``grant 1: first beat 19 cycles after the grant (5 bytes, bearers 70 73 71 72, count 4, a PDU)``
   * - a status PDU of 65,529 bytes or more loses its framing
     - ``long_status`` (``test=status``)
     - ``status PDU of 65529 bytes: DIAG 00000100, expected 00000000``
   * - NACK_SNs below the first do not hold TX_NEXT_ACK
     - ``nack_order`` (``test=retx``)
     - ``grant 1 ended, expected further retx PDU bearer 93 SN 3 SO 0 payload 40``
   * - a cut entry takes another entry's NACK flag
     - ``cut_entry_duplicates`` (``test=retx``)
     - ``grant 3: bearer 96 SN 0 SO 100: byte 0 is a0, expected e0 (header)``, then the same range sent again
   * - an SDU appended during a grant is taken to need an SO field
     - ``append_in_grant`` (``test=grants``)
     - ``grant 9: empty beat after PDUs (4 bytes, bearers 217 0 0 0, count 1)``
   * - an uplink reset clears ``STATUS_MALFORMED``
     - ``malformed_uplink_reset`` (``test=resets``)
     - ``uplink reset under a PDU that waits for a re-establishment: DIAG 00000000, expected 00000100``

With the parser's PEEK refused during a hold, the testbench's listed disagreement of
``+test=drain +nack_with_entries`` is gone: release 1.3 fails it with seeds 1, 4, 6, 7, 10, 11 and
12 of 1 to 12 and this RTL passes all twelve, so the RTL was wrong and the model right. The drain's
random part now sends such NACKs by default.

The review's finding X2 (a first beat at 13 cycles when the first bearer is re-established or gets
a NACK posted between its flags and its row read, ahead of a retransmission) is covered by two more
rounds of ``leading_empty``, which fail on commit 45c16be with ``grant 44: first beat 13 cycles
after the grant (200 bytes, bearers 117 48 0 0, count 2, a PDU)`` and ``grant 197: first beat 13
cycles after the grant (3 bytes, bearers 150 151 0 0, count 2, a PDU)``.

A mend that was tried and dropped
---------------------------------

The parser reads a bearer's row once, after a PDU's header word, and writes after its last field. A
grant that reads the bearer in between sees the row without the update. A lock that held such grants
off (gnt_ready low for a grant naming the bearer from the parser's read to the end of its purge) was
tried on commit 5935838. It held ``test=status``'s report paused after its first word against the
grant that the case waits for, so ``gnt_ready`` stayed low for 40,000 cycles: the lock ties the
grant port to the uplink stream, which may pause inside a PDU for any time. The interface
specification (Ordering where requests meet) now states the order instead.

Verdict
-------

.. code-block:: text

   PASS  bench        17 of 17 items passed, 399 s
   PASS  coverage     8 of 8 items passed, 259 s
   PASS  lvs          7 of 7 items passed, 474 s
   PASS  equiv        6 of 6 items passed, 351 s
   PASS  rtl          6 of 6 items passed, 806 s
   PASS  power        5 of 5 items passed, 1364 s
   PASS  ir           2 of 2 items passed, 1651 s
   PASS  slack        90 of 90 items passed, 1749 s
   PASS  gatesim      24 of 24 items passed, 1958 s
   PASS  drc          3 of 3 items passed, 2040 s
   PASS  mutants      2 of 2 items passed, 2302 s
   PASS  clocks       44 of 44 items passed, 2858 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_out_beats_per_kcycle=956 bench_ingress_bound_beats_per_kcycle=986
   bench_grant_latency_cycles=12 bench_small_sdu_beats_per_kcycle=364
   bench_backpressure_beats_per_kcycle=598 synth_cells=60012 die_area_um2=37101 core_area_um2=35412
   cell_area_um2=10809 wire_length_um=6.176e+05 power_mw=65.633 period_ns=1.176
   setup_slack_ns=0.051834 hold_slack_ns=0.008468 timed_endpoints=1.1709e+05 exceptions=20
   excepted_endpoints=9714 max_delays_ns=33.21
   SIGNOFF PASS bellbird: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lock, size, structure, placement, design, grid, crossings, parasitics, electrical, corners,
routing, macros, exceptions, constrained and sdc passed as well (28 in all). The bench's twelve runs
took 14.6 s of simulation in all.

Release bars
------------

``signoff run signoff/bellbird.toml -j 8 --release --out build/signoff-release`` then ran on the
same checkout and build, after ``make signoff`` had ended (33 minutes). It also ends SIGNOFF PASS,
with 29 checks: the same 28 and ``record``, whose 20 items compare the run's figures with
runs/signoff.csv as ``--record`` renewed it. No check was open or pending, and its mutant check
gave the same verdicts (28 of 30, 18 of 20).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1385 s
   PASS  mutants      2 of 2 items passed, 1588 s
   PASS  exceptions   3 of 3 items passed, 1987 s
   PASS  clocks       44 of 44 items passed, 1987 s
   PASS  constrained  33 of 33 items passed, 1988 s
   PASS  sdc          40 of 40 items passed, 1988 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bellbird: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Before and after
----------------

Release-1.3 is release run release-1.3 (commit ba260e8). The sign-off figures are from each
release run's report, the utilization, tree and chain figures from the own checks, the cell classes
from ``make area-classes`` and the stall accounting from ``make rates`` in the simulator (seed 1).

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.3
     - release-1.4
   * - cells and registers after synthesis, macros not counted
     - 56,564 and 13,662
     - 60,012 and 13,687
   * - cells at the floorplan (um2), scan flip-flops / control logic / payload logic / other
     - 9,684.0 (4,975.5 / 3,487.5 / 567.9 / 653.1)
     - 9,925.6 (4,958.5 / 3,642.1 / 561.0 / 764.0)
   * - utilization at the floorplan (check-layout), against the specification's 54%
     - 55.16%
     - 55.84%
   * - placed cells, cell area (um2), utilization routed
     - 65,608, 10,545.8, 57.6%
     - 69,351, 10,808.6, 58.3%
   * - wire length (um), net capacitance of sign-off's extraction (pF)
     - 579,271, 92.5
     - 617,595, 99.8
   * - power at TT on the workload (mW), of which macros
     - 65.1, 51.0
     - 65.6, 51.0
   * - IR drop
     - 1.58% (11.0 mV)
     - 1.58% (11.1 mV)
   * - setup WNS at SS / TT / FF, func, capture and MBIST (ps)
     - +56.0 / +289.4 / +372.4
     - +51.8 / +296.0 / +372.4
   * - setup WNS in shift at SS / TT / FF (ps)
     - +3008.1 / +3302.2 / +3330.1
     - +3029.4 / +3304.0 / +3331.9
   * - hold WNS at SS / TT / FF, every mode (ps)
     - +23.4 / +15.6 / +8.5
     - +31.3 / +16.3 / +8.5
   * - clk insertion and skew at SS; at FF (ps)
     - 327.3 and 27.2; 212.8 and 20.3
     - 330.0 and 34.5; 213.9 and 21.4
   * - port registers from the mean arrival (ps)
     - within 12.2
     - within 12.3
   * - SLVT and LVT share of cells
     - 1.4%, 10.6%
     - 1.5%, 7.5%
   * - scan chains
     - 16 of 848 to 849, 4 lockup latches (chains 6, 11 and 15)
     - 16 of 850 to 851, 4 lockup latches (chains 6, 10 and 15)
   * - workload rate, ingress bound (beats per 1,000 cycles), sign-off bench
     - 958, 988
     - 956, 986
   * - simulator: rate / plan issued / grant wait / ingress held by pool / by packer / parser busy / release busy (per 1,000 cycles)
     - 957 / 958 / 2 / 7 / 25 / 234 / 825
     - 958 / 959 / 2 / 9 / 25 / 253 / 809
   * - grant latency, cycles
     - 12
     - 12
   * - mutants, all and control
     - 27 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - coverage, lines and branches
     - 97.5%, 96.6%
     - 97.5%, 96.5%

The "other" cells are clock gates, inverters on a register's QN, other inverters, buffers, tie
cells and flip-flops off the chains. The rate of the sign-off bench's workload fell from 958 to 956
(the simulator's run of the same seed reads 958): the grants wait for a few cycles more around
status updates (gnt_ready low from a TXACK of a bearer with entries to the end of its purge, and
while a flag update is on its way). ``make rate-sweep`` gives the rate against the traffic
(interface specification, Output).

Timing
~~~~~~

Setup at SS lost 4.2 ps. The worst path is again a retransmission entry read into the scheduler's
cut limit (``u_retx.sch_rd_data[27]`` to ``u_sched.lim_so_q[16]``, +51.8 ps), which none of the mends
touches. Synthesis's estimate put its worst path on the early read of a waiting grant (from
``u_sched.gq_bearer[22]`` through the pending flags to a clock gate's enable, +6.6 ps with the
estimate's wires) and mapped the whole with 3,448 cells more than at release 1.3. Hold at SS gained
7.9 ps, and FF is at the margin that repair holds (+8.5 ps), as before.

Layout
~~~~~~

The first global route of the new netlist, at the placement density of 0.62 that release 1.3 used,
left one gcell at (148.2, 105.5) um one track over on M4 (capacity 12, usage 13), between the bank
row and the north macros, where ``u_state``, ``u_sched`` and ``u_retx`` meet (run route-14a). At 0.60
the global route has no congested gcell (route-14b) and the detailed route no violation.

Mutants
-------

The RTL changed, so the draw is new. The release run caught 28 of 30 over all modules and 18 of
20 in control, against bars of 85% and 70%. The survivors are 1 and 7 (timing that the interface
specification leaves free, as before) and control 98 and 108, which load a register where every
read finds the same value in both designs. The CI set's run on commit 10d6f8a (run bench-ci-14),
with the same draw and the bench before its last case, also left mutant 17: the bounded wait
counting while the release engine is busy. The case of an SDU behind a release that a grant holds
catches it, and ``make stalled-release-fails`` shows that. The reasons are in tests/README.rst,
section Mutants.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``handoff``
     - PASS: every view written and read back; the views' worst func setup slack at SS 51.8 ps against sign-off's 51.8 ps, on sign-off's SPEF (99.8 pF)
   * - ``clock-report-final``
     - PASS: clk insertion 330.0 ps and skew 34.5 ps at SS, 213.9 and 21.4 ps at FF; port registers within 12.3 ps of the mean
   * - ``check-layout``
     - PASS: the frozen outline, 55.84% at the floorplan, 69,351 cells, SLVT 1.5%, LVT 7.5%, utilization 58.3% routed
   * - ``scan-chains``
     - PASS: 16 chains, 13,602 cells, 4 lockup latches, 850 to 851 flip-flops a chain
   * - ``scan-sim``
     - PASS: 1,974 shift cycles through all 16 chains from the handed-off STIL and netlist
   * - ``mbist-sim``
     - PASS: 140 TDO bits of the committed patterns in 2,020 ``tck`` cycles
   * - ``mbist-fault-netlist``
     - PASS: one cell of ``u_fifo_ram`` unable to fall sets that macro's flag alone (MBIST_STATUS 801)
   * - ``reset-x``
     - PASS: no unknown control output in 1,000 ``clk``, 578 ``ul_clk`` and 59 ``tck`` cycles
   * - ``handoff-readback-fails``
     - PASS: all eleven bad views caught, among them the SPEF with 10% more capacitance
   * - ``pin-access``
     - PASS: all 473 pins of the abstract reached with no violation; the block off the tracks' grid fails (DRT-0073)

Against release 1.3's views
---------------------------

``make release-compare RELEASE_BASE=...`` ran on the views of this layout against release 1.3's,
rebuilt from commit ba260e8 by that release's flow on this machine (its sign-off figures equal the
release-1.3 record's):

.. code-block:: text

   ABSTRACT SAME outline 241.92 x 153.36 um, 475 pins with 597 shapes, layers and rectangles equal
   LIBERTY LARGEST gnt      +65.45 ps  gnt_bytes[10] from clk setup_rising rise_constraint
   LIBERTY LARGEST out      +80.91 ps  out_tdata[62] from clk rising_edge cell_rise
   LIBERTY SAME ARCS 915 arcs, largest shift -117.84 ps (scan_out[13] rising_edge cell_rise)
   LIBERTY SAME ARCS 915 arcs, largest shift -47.41 ps (scan_out[13] rising_edge cell_rise)

doc/integration.rst lists the largest shift of each port group. The largest of all are the scan
outputs' clock to output, which move with the chains' new order.

Figures for the interface specification
---------------------------------------

``make rate-sweep`` (tb/rate_sweep_tb.sv) on the release RTL gave the Output section's idle cycles
and rates: 1 idle cycle between PDUs of a bearer, up to 5 at a bearer change, 7 between grants (4 to
6 when the next grant starts with another bearer), and 951, 964, 891 and 998 beats a kilocycle for
4 KiB grants of 512- and 1,024-byte SDUs, 1 KiB grants of 1,024-byte SDUs and one 9,002-byte PDU.
The Ingress section's 11 cycles from a packet's last beat to its queue append are the least that a
monitor bound into the RTL (not committed) saw over the workload run in the simulator, seed 1:
1,183 packets, 11 cycles at least, 15 on average and 94 at most.

Not run or open
---------------

* Timing with cell delays in the netlist simulations; the scan shift and MBIST runs check function.
* Capture patterns from an ATPG tool.
* The utilization at the floorplan is 55.84%, above the specification's 54% (runs/area-recovery.rst,
  Where it ends).
* An uplink reset that cuts a STATUS PDU short while the parser waits for a grant can still let the
  PDU take effect (interface specification, Resets, has it dropped). A probe showed an
  acknowledgement applied after such a reset. Not mended in this release.
* Two rare paths lose a pending-NACK flag (a malformed PDU aborted after a grant moved an entry into
  the piece of one of its new entries, and a NACK dropped on a full list after such a move), so a
  repeated NACK of that range can be posted once more. No run reaches them, and the message model
  leaves the parser's cycles between its test and its POST out.
* The testbench's monitor does not allow the empty beat that the interface specification (Output)
  allows after a PDU when a later bearer of the grant is changed before the grant reads it. No run
  reaches that case.
* Hold slot 4 alone is not exercised at the ports.

The CI dry run ci-a4cd (``.ci/run`` on a clean clone of commit a4cd82a with an empty HOME) passed all
seven steps in 5.8 minutes after the release runs.

