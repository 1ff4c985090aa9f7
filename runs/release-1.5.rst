Release 1.5
===========

The release run took a clean checkout of commit 16d0859 with an empty build folder through
``make signoff``: synthesis to the merged GDS, the sign-off command with ``--record`` (8 jobs), the
hand-off views from that run's own parasitics, and the project's own checks. It took 36
minutes on 8 threads. The verdict is SIGNOFF PASS: the design is signed off.

Release 1.5 is a new layout of release 1.4's outline with one pin added, ``in_credit``, since the
mend of the ingress deadlock changes the ports. Every other pin stands where release 1.2 put it.
Top-level verification of release 1.4 found three faults at the ports, each on legal input:

* the bounded pool wait of release 1.4 rejected an SDU that a later acknowledgement would have let
  in, and left the deadlock behind a waiting SDU while status PDUs kept coming;
* a NACK flag was lost when a malformed STATUS PDU was aborted after a grant moved an entry into
  one of its pieces, so a repeated NACK was posted and sent twice;
* an uplink reset did not drop a STATUS PDU that had been read whole and waited for the grant
  holding its bearer.

The changes:

* the block hands the sender one credit for every free unreserved block on ``in_credit``, and takes
  ``ceil(length/32)`` back with every SDU header of legal length, so a sender that starts an SDU
  only with its credits never meets a wait for blocks; the bounded wait, its 16-bit count and the
  status-idle wire are gone (aeb39e6, with the pin, constraints and release comparison in 2d758f5);
* after a rejected packet the packer's front waits until its last free has reached the unreserved
  count, so an SDU sent with its last credits finds its blocks (71c826e, review case Y5), with an
  assertion of that (6470518);
* an aborted PDU's give-back leaves a flag that a grant's cut head has come to share to that head,
  the parser takes a list entry before it tests and sets a flag, a flush drops a PDU in any state
  until its first write, the parser writes only once the PDU's last word is read, and the FIFO holds
  the flush from the start of the uplink reset (bdf640c); after the review of these mends nothing is
  asked of the grants or the list during that wait (db8f9f0, review cases Y9 and Y10);
* no lockup latch right after a synchronizer's first stage in the scan stitch (465e52e), since the
  first layout put one behind ``u_status_fifo.u_open_sync.stage_q[0]``;
* a placement density of 0.58 (32bd763);
* the testbench's sender keeps the credit rule, with checks of the count and a directed case for
  each fault (b3df2b5, aa40496, 5f9224a, aa0014f), and the specification, the plan, the integration
  notes and the design review give the rule and the mends (2d758f5, d13f418, 05d1193, 16d0859).

The mends add 48 flip-flops against release 1.4 (13,735 after synthesis): 52 in the status path
and 12 for the credit and the front's wait, less the 16 of the bounded wait. Synthesis gives 57,519 cells against 60,012, and the cells at the floorplan take
139 um2 less (9,786.6 um2); the count moves by thousands of cells between runs of synthesis on
nearly equal RTL, so the difference is not the mends' own.

Reproducing the faults
----------------------

On the RTL of release 1.4 (commit a4cd82a) the release's testbench needs ``in_credit``, so a copy of
that RTL outside the tree got a wrapper that drives it high in every cycle after the sweep: a sender
that cannot see the pool, as in release 1.4. The first error of every run on that copy is the
bench's own credit bound (``sender holds 289 credits with 288 unreserved blocks free``), and the
table gives the first error of each case's own checks (seed 1, in the simulator). On the release RTL
every case passes at seeds 1 and 2.

.. list-table::
   :header-rows: 1

   * - fault
     - case
     - first error of the case on release 1.4
   * - the SDU behind a late acknowledgement is rejected and lost
     - ``late_ack`` (``test=ingress``)
     - ``SDU behind a late acknowledgement: DIAG 00000001, expected 00000000`` at cycle 73633, then ``grant 1: empty answer, expected new PDU bearer 35 SN 0 SO 0 payload 1024``
   * - the re-establishment never acts while status PDUs keep coming
     - ``reestablish_under_status`` (``test=ingress``)
     - ``re-establishment under status traffic: 30000 cycles on, the CONFIG of bearer 20 is not taken and the SDU of bearer 21 held with 3 payload beats taken`` at cycle 33117
   * - the SDU ahead of the re-establishment is rejected and lost
     - ``reestablish_behind_waiting_sdu`` (``test=ingress``)
     - ``SDU of bearer 21, CONFIG and SDU of bearer 20: ingress still held after 3000 cycles`` at cycle 6039, then ``grant 1: expected new PDU bearer 21 SN 0 SO 0 payload 1024, got new bearer 20, 103 bytes``
   * - a NACK flag lost on an aborted PDU
     - ``nack_after_abort`` (``test=retx``)
     - ``grant 19: bearer 97 SN 4 SO 96: byte 0 is a0, expected e0 (header)`` at cycle 218161, then a second PDU of SO 96 to 199 without P, with the grant 24 to 36 cycles after the malformed PDU
   * - an uplink reset does not drop a PDU that waits for a grant
     - ``uplink_reset_behind_grant`` (``test=resets``)
     - ``grant 2: empty answer, expected retx PDU bearer 40 SN 0 SO 0 payload 100`` at cycle 53510
   * - nor one whose padding is still to come
     - ``uplink_reset_in_padding`` (``test=resets``)
     - ``grant 1: empty answer, expected retx PDU bearer 42 SN 3 SO 0 payload 100`` at cycle 53358

The last case is of the same class as the third fault: release 1.4 applied a STATUS PDU at its last
field, before the words after it were read, so an uplink reset in those words could not drop it.
``discard_before_config`` (the sender drops its held SDU ahead of that bearer's re-establishment)
and ``last_credits_behind_refill`` (the last credits spent right behind a rejected REFILL) are new
with the credit and have no counterpart in release 1.4. ``stalled_release`` now checks that an SDU
sent without its credits waits past 70,000 cycles and is not rejected.

Reviews
-------

The credit had a review of its own (doc/design_review.rst, Y1 to Y8). It found an in-order sender
that holds the pool for ever, a rule condition that the sender cannot see, and losses and lags that
the specification did not state, all mended in the text, and one short wait in the RTL (Y5), mended
in 71c826e. The review of the status-path mends (Y9 to Y11) found two stalls that the parser's wait
for a PDU's last word brought in: ``gnt_ready`` low for every bearer, and the list taken from the
packer, each for as long as the uplink paused. Both are mended in db8f9f0 and covered by ``grant_under_paused_status``
and ``reestablish_under_paused_status`` (``test=status``).

Verdict
-------

.. code-block:: text

   PASS  bench        17 of 17 items passed, 110 s
   PASS  coverage     8 of 8 items passed, 178 s
   PASS  equiv        6 of 6 items passed, 205 s
   PASS  lvs          7 of 7 items passed, 284 s
   PASS  crossings    15 of 15 items passed, 339 s
   PASS  rtl          6 of 6 items passed, 395 s
   PASS  power        5 of 5 items passed, 655 s
   PASS  slack        90 of 90 items passed, 770 s
   PASS  ir           2 of 2 items passed, 1050 s
   PASS  gatesim      24 of 24 items passed, 1409 s
   PASS  drc          3 of 3 items passed, 1467 s
   PASS  mutants      2 of 2 items passed, 1642 s
   PASS  clocks       44 of 44 items passed, 1646 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_out_beats_per_kcycle=958 bench_ingress_bound_beats_per_kcycle=982
   bench_grant_latency_cycles=12 bench_small_sdu_beats_per_kcycle=368
   bench_backpressure_beats_per_kcycle=593 synth_cells=57519 die_area_um2=37101 core_area_um2=35412
   cell_area_um2=10721 wire_length_um=5.9731e+05 power_mw=65.801 period_ns=1.176
   setup_slack_ns=0.071621 hold_slack_ns=0.008818 timed_endpoints=1.1749e+05 exceptions=20
   excepted_endpoints=9790 max_delays_ns=33.21
   SIGNOFF PASS bellbird: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lock, size, structure, placement, design, grid, parasitics, electrical, corners, routing, macros,
exceptions, constrained and sdc passed as well (28 in all).

Release bars
------------

``signoff run signoff/bellbird.toml -j 8 --release --out build/signoff-release`` then ran on the
same checkout and build, after ``make signoff`` had ended (28 minutes). It also ends SIGNOFF PASS,
with 29 checks: the same 28 and ``record``, whose 20 items compare the run's figures with
runs/signoff.csv as ``--record`` renewed it. No check was open or pending, and its mutant check
gave the same verdicts (28 of 30, 18 of 20).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1392 s
   PASS  mutants      2 of 2 items passed, 1638 s
   PASS  exceptions   3 of 3 items passed, 1691 s
   PASS  clocks       44 of 44 items passed, 1691 s
   PASS  constrained  33 of 33 items passed, 1691 s
   PASS  sdc          40 of 40 items passed, 1691 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bellbird: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Before and after
----------------

Release-1.4 is release run release-1.4 (commit a4cd82a). The sign-off figures are from each
release run's report, the utilization, tree and chain figures from the own checks, the cell classes
from ``make area-classes`` and the stall accounting from ``make rates`` in the simulator (seed 1),
each on the release's RTL and flow.

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.4
     - release-1.5
   * - cells and registers after synthesis, macros not counted
     - 60,012 and 13,687
     - 57,519 and 13,735
   * - cells at the floorplan (um2), scan flip-flops / control logic / payload logic / other
     - 9,925.6 (4,958.5 / 3,642.1 / 561.0 / 764.0)
     - 9,786.6 (4,975.9 / 3,555.2 / 566.5 / 689.0)
   * - utilization at the floorplan (check-layout), against the specification's 54%
     - 55.84%
     - 55.45%
   * - placed cells, cell area (um2), utilization routed
     - 69,351, 10,808.6, 58.3%
     - 67,912, 10,721, 58.1%
   * - wire length (um), net capacitance of sign-off's extraction (pF)
     - 617,595, 99.8
     - 597,310, 94.6
   * - power at TT on the workload (mW), of which macros
     - 65.6, 51.0
     - 65.8, 51.0
   * - IR drop
     - 1.58% (11.1 mV)
     - 1.58% (11.1 mV)
   * - setup WNS at SS / TT / FF, func, capture and MBIST (ps)
     - +51.8 / +296.0 / +372.4
     - +71.6 / +297.4 / +373.3
   * - setup WNS in shift at SS / TT / FF (ps)
     - +3029.4 / +3304.0 / +3331.9
     - +3093.8 / +3300.3 / +3329.4
   * - hold WNS at SS / TT / FF, every mode (ps)
     - +31.3 / +16.3 / +8.5
     - +25.6 / +15.0 / +8.8
   * - clk insertion and skew at SS; at FF (ps)
     - 330.0 and 34.5; 213.9 and 21.4
     - 346.9 and 34.8; 224.6 and 24.0
   * - port registers from the mean arrival (ps)
     - within 12.3
     - within 17.1
   * - SLVT and LVT share of cells
     - 1.5%, 7.5%
     - 1.5%, 10.7%
   * - scan chains
     - 16 of 850 to 851, 4 lockup latches (chains 6, 10 and 15)
     - 16 of 853 to 854, 4 lockup latches (chains 6, 10 and 15)
   * - workload rate, ingress bound (beats per 1,000 cycles), sign-off bench
     - 956, 986
     - 958, 982
   * - simulator: rate / plan issued / grant wait / ingress held by pool / by packer / parser busy / release busy (per 1,000 cycles)
     - 958 / 959 / 2 / 9 / 25 / 253 / 809
     - 955 / 956 / 3 / 0 / 24 / 276 / 824
   * - grant latency, cycles
     - 12
     - 12
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - coverage, lines and branches
     - 97.5%, 96.5%
     - 97.1%, 96.0%

The ingress is never held by the pool now, since the workload's sender keeps the credit rule: the
SDUs that release 1.4 held at the packer for lack of blocks (9 cycles per 1,000) wait at the sender.
The parser is busy a little longer, because it writes a PDU only once its last word is read.

Timing
~~~~~~

Setup at SS gained 19.8 ps. The worst path is now in the parser (``u_parser.row[19]`` to
``u_parser.first_sn[0]``, +71.6 ps); the retransmission read into the scheduler's cut limit, the worst
path of release 1.4, has more margin in this placement. Hold at FF is at the margin that repair
holds (+8.8 ps), as before. The tree's insertion at SS rose by 16.9 ps to 346.9 ps, 3.1 ps inside the
specification's 350 ps, with the same trunk and settings; its mean arrival at the port registers is
within 17.1 ps. That margin is thin, and the next layout change should look at the tree first.


Layout
~~~~~~

The first global route of the netlist with the status-path mends, at the density of 0.60 that
release 1.4 used, left one gcell one track over (16 of 15 tracks, horizontal) at (152.8, 107.7) um,
just under the retransmission RAM's south edge, on the nets of the state unit's row and argument
registers in the hub between the state RAM and the scheduler (run route-15b). At 0.58 the global
route has no congested gcell and the detailed route no violation (route-15c).

The first sign-off of the credit layout (signoff-15t) failed crossings: the stitch had put a lockup
latch right behind ``u_status_fifo.u_open_sync.stage_q[0]`` at a change of clock in chain 15, and a
synchronizer's first stage must feed flops of its own clock alone. The stitch now swaps such a stage
with the nearest earlier flop of its run.

Mutants
-------

The RTL changed, so the draw is new. The release run caught 28 of 30 over all modules and 18 of
20 in control, against bars of 85% and 70%. The survivors are 1 and 6, which move only timing that
the interface specification leaves free (mutants 1 and 7 of release 1.4's draw), and control 109,
which loads a register where every read finds the same value in both designs (control 108 of
release 1.4's draw). Control mutant 101 (a term of the parser's ``bytes_gone`` stuck at 0) survives
the check too; a k-induction of the parser alone, outside the tree, proved it equivalent, since every
flush now sets ``cut_short``. The CI set's first run on this RTL (bench-ci-15) also left mutant 3
(the pool's ``pk_read`` taken on packer writes); the tail-read case drew its lengths at random and
met its one-cycle window in the simulator but not in Verilator, and with fixed lengths and waits it
catches the change. The reasons are in tests/README.rst, section Mutants.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``handoff``
     - PASS: every view written and read back; the views' worst func setup slack at SS 71.6 ps against sign-off's 71.6 ps, on sign-off's SPEF
   * - ``clock-report-final``
     - PASS: clk insertion 346.9 ps and skew 34.8 ps at SS, 224.6 and 24.0 ps at FF; port registers within 17.1 ps of the mean
   * - ``check-layout``
     - PASS: the frozen outline, 55.45% at the floorplan, 67,912 cells, SLVT 1.5%, LVT 10.7%, utilization 58.1% routed
   * - ``scan-chains``
     - PASS: 16 chains, 13,650 cells, 4 lockup latches, 853 to 854 flip-flops a chain
   * - ``scan-sim``
     - PASS: 1,980 shift cycles through all 16 chains from the handed-off STIL and netlist
   * - ``mbist-sim``
     - PASS: 140 TDO bits of the committed patterns in 2,020 ``tck`` cycles
   * - ``mbist-fault-netlist``
     - PASS: one cell of ``u_fifo_ram`` unable to fall sets that macro's flag alone (MBIST_STATUS 801)
   * - ``reset-x``
     - PASS: no unknown control output, ``in_credit`` among them, in 1,000 ``clk``, 578 ``ul_clk`` and 59 ``tck`` cycles
   * - ``handoff-readback-fails``
     - PASS: every bad view caught
   * - ``pin-access``
     - PASS: all 474 signal pins of the abstract reached with no violation; the block off the tracks' grid fails (DRT-0073)

Against release 1.4's views
---------------------------

``make release-compare RELEASE_BASE=...`` ran on the views of this layout against those of release
run release-1.4, which this machine still held:

.. code-block:: text

   ABSTRACT NEW pin in_credit (expected): ('OUTPUT', 'SIGNAL', [('M4', (0.0, 90.72, 0.084, 90.744))])
   ABSTRACT SAME outline 241.92 x 153.36 um, 476 pins with 598 shapes, 1 of them new as expected, layers and rectangles equal
   LIBERTY ARC NEW in_credit clk rising_edge 1 (expected)
   LIBERTY LARGEST gnt      -71.87 ps  gnt_bytes[0] from clk setup_rising rise_constraint
   LIBERTY LARGEST out      +69.77 ps  out_tdata[88] from clk rising_edge cell_fall
   LIBERTY SAME ARCS 915 arcs and 2 new as expected, largest shift +154.50 ps (scan_out[15] rising_edge cell_fall)
   LIBERTY SAME ARCS 915 arcs and 2 new as expected, largest shift +60.99 ps (scan_out[10] rising_edge cell_rise)

doc/integration.rst lists the largest shift of each port group. The largest of all are the scan
outputs' clock to output, which move with the chains' new order.

Figures for the interface specification
---------------------------------------

``make rate-sweep`` on the RTL of this release (commit bc67aad, whose output path the later commits
leave alone) gave the same figures as on release 1.4's RTL, which the Output section now quotes with
the traffic that they hold for: 964 and 976 beats a kilocycle for 4 and 8 KiB grants of 1,024-byte
SDUs of one bearer, 975 with four bearers named in turn, 998 for one 9,000-byte SDU in a grant of
9,002 bytes, and 926, 936 and 891 for 4 KiB grants of 256-byte SDUs, 2 KiB grants of 1,024-byte SDUs
and 1 KiB grants.

Not run or open
---------------

* Timing with cell delays in the netlist simulations; the scan shift and MBIST runs check function.
* Capture patterns from an ATPG tool.
* The utilization at the floorplan is 55.45%, above the specification's 54% (runs/area-recovery.rst,
  Where it ends).
* The tree's insertion at SS is 3.1 ps inside its limit.
* No directed case reaches a NACK dropped on a full retransmission list after a grant moved an entry
  into its piece; that the path clears no flag rests on reading the RTL.
* Credits lost to a sender that breaks the rule or frames a packet wrongly come back only with a core
  reset, and the block keeps no poll timer (interface specification, Block credit).
* The testbench's monitor does not allow the empty beat that the interface specification (Output)
  allows after a PDU when a later bearer of the grant is changed before the grant reads it. No run
  reaches that case.
* Hold slot 4 alone is not exercised at the ports.


The CI dry run ci-90e6 (``.ci/run`` on a clean clone of commit 90e6a61 with an empty HOME, after the
release runs) failed one step of seven: ``make scan-sim-fails`` stopped on its good case, because
the small netlists in tests/cases that stand for the block had no ``in_credit`` for the scan shift
testbench. The release run does not run that target. With the port declared in those netlists
(9407feb), the dry run ci-9407 passed all seven steps in 5.5 minutes.
