Output rate: release engine, packer front end and grant overlap
===============================================================

Sign-off run signoff-16 (commit b05d4a3) ended SIGNOFF OPEN with one open item, the goal
``bench_out_beats_per_kcycle``: 742 of 950. runs/throughput-trial.rst had found the cause and named
the structural change it needed, and this record follows that change from the bound through the
RTL to the layout. Rates are from the sign-off bench (Verilator, ``+test=workload``, seed 1) unless
a row says the simulator; the simulator draws another random stream and reads a few beats higher.

Bound
-----

The bench now prints the ingress bound of each rate run, from the run's own packets: the output that
an ingress taking one beat every cycle, with one header beat per packet and no other stall, could
feed. It is 1,000 times all PDU beats of the run (headers and retransmissions included, empty
answers left out) over all ingress beats (one header beat plus ceil(count/16) payload beats per
packet, CONFIG packets included). For the workload at seed 1 on the RTL of signoff-16 that is
44,137 PDU beats over 44,742 ingress beats of 1,218 packets (36.06 payload beats a packet, headers
2.7% of the beats), a bound of 985. The bound is above 950, so the goal is not out of reach of the
workload itself; it leaves 3.5% of the window for every other stall. The small run's bound is 868,
so 950 is out of its reach with any ingress.

Where the cycles went
---------------------

``make rates`` runs the three rate runs in the simulator with a monitor bound into the design
(tb/stall_monitor.sv), and prints per 1,000 cycles of the measured window how often the scheduler
issues a beat plan, waits for a grant, and how often the ingress is held by the pool or by the
packer, the parser is busy and the release is busy. Workload, seed 1:

.. list-table::
   :header-rows: 1

   * - per 1,000 window cycles
     - RTL of signoff-16
     - release engine, packer front end, grant overlap (ce304a3)
     - linker and walk yield (65533cb)
     - drain (43e7a90)
     - final RTL (91c7977)
   * - plan issued
     - 758
     - 874
     - 885
     - 946
     - 958
   * - waiting for a grant
     - 24
     - 2
     - 2
     - 3
     - 3
   * - ingress held by the pool
     - 54
     - 15
     - 70
     - 15
     - 18
   * - ingress held by the packer
     - 205
     - 107
     - 32
     - 40
     - 13
   * - status parser busy
     - 967
     - 418
     - 229
     - 556
     - 236
   * - release busy
     - 700
     - 943
     - 870
     - 965
     - 808
   * - ``out_beats_per_kcycle`` (simulator)
     - 746
     - 873
     - 885
     - 943
     - 957

Changes
-------

The change was planned in doc/plan.rst and reviewed from the plan alone before the RTL; the
review's twelve findings are rows T1 to T12 of doc/design_review.rst, each with its fix and the run
that covers it. The state pipeline model was extended with the release engine as its own client
and then with each later change to its reads and locks (doc/protocol_models.rst); it found one fault
of the RTL (FIX_EMPTY_FINAL), now fixed and covered.

#. Release engine apart from the status parser (ce304a3). The parser posts an acknowledged range to
   a queue of four and goes on; the engine walks the bearer's queue on its own place in the pool's
   order and frees a piece a cycle. An ACK-only status PDU fell from about 70 parser cycles to 13
   to 16. Packer front end: the header is taken in the cycle after a packet's last beat, decoded in
   one cycle at the buffer's head, and an SDU reserves its blocks there from a count held in flops.
   Grant overlap: ``gnt_ready`` once the last plan is loaded. 742 to 867.
#. Linker without the tail read, a hand-off slot, urgent tail writes; the scheduler's spare walk
   reads yield to the engine (65533cb). 867 to 882.
#. The drain: a grant's or bearer's last beats are planned while the next is read (43e7a90); grant
   changes fell from about 7 idle cycles to 2.6, bearer changes from 6.4 to 1.1. 882 to 933.
#. The engine reads the next request ahead of its hold and overlaps batches, and gives up its hold
   while a grant refuses RELEASE (3ef75cf). 933 to 948.
#. A grant's first beat is never held for a later bearer's row (3758efc): a fault older than this
   work, which put the first beat 15 to 19 cycles after the take in rare grants.
#. A three-entry payload write buffer, six queued descriptor writes that go urgent only when needed,
   and the linker's lock from the last store to the append (857c5b2); the engine gives up its hold
   to a waiting linker at a batch boundary (b37a436). 948 to 949.
#. A grant's first beat never waits for the grant's end decision, and the waiting grant's first row
   is read a cycle before its take when no bearer of the grant is held (8186e30, 91c7977), which
   the interface now allows: a waiting grant's fields hold while ``gnt_ready`` is low, and a
   single-beat first PDU may be followed by the empty end beat. 949 to 958.

Each step kept all twelve runs passing with the largest grant latency at 12.

.. list-table:: Synthesis of each step
   :header-rows: 1

   * - commit
     - cells
     - registers
   * - b05d4a3 (frozen RTL)
     - 56,606
     - 12,622
   * - ce304a3
     - 59,653
     - 13,887
   * - 43e7a90
     - 60,218
     - 13,949
   * - 95d9d88
     - 62,845
     - 14,475

Result
------

The release run (release-1.0, ``make signoff`` from a clean checkout of commit 95d9d88, the RTL of
91c7977 with the payload store's unreachable pointer code made defined) reads ``bench_out_beats_per_kcycle`` 958 against 950, with the run's
ingress bound at 988, and the goal passes. The small run reads 359 (bound 860) and the backpressure
run 592.

The same layout closes at the frozen outline with 57.4% utilization at the floorplan (53.7% for the
frozen netlist) and 59.9% routed. Against signoff-16:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-16 (b05d4a3)
     - release-1.0 (95d9d88)
   * - setup WNS at SS, func, capture, MBIST (ps)
     - +75.8
     - +31.3
   * - setup WNS at SS, shift (ps)
     - +3169.2
     - +3139.1
   * - hold WNS at SS, TT, FF (ps)
     - +29.5, +15.5, +9.9
     - +24.0, +15.1, +7.1
   * - insertion and skew at SS (ps)
     - 328.5, 34.1
     - 341.7, 33.6
   * - SLVT share
     - 1.4%
     - 1.5%
   * - chains (flip-flops)
     - 783 to 784
     - 899 to 900
   * - IR drop, power at TT
     - 1.58%, 67.3 mW
     - 1.58%, 65.4 mW
   * - excepted endpoints of timed
     - 12,496 of 107,648
     - 9,696 of 123,678

Setup margin at SS fell by 44.5 ps, with the placed cells grown from 64,941 to 73,111 in the same
outline. The worst paths at SS in func are now the parser's NACK walk, from the descriptor it
holds into its state register (+31.3 ps); in signoff-17 (commit 97dc2e9) they were the packer's
unreserved count (+55.2 ps) and the scheduler's budget limit (+71.0 ps). Placement moves these
margins by tens of picoseconds between layouts of nearly the same netlist. The excepted endpoints fell because
the case analysis on the MBIST-running register is gone (runs/exceptions.rst); those that remain are
synchronizer inputs, static selects, scan paths and held test pins. Insertion rose by 13.2 ps with
the larger tree (14,274 sinks against 12,421) and stays under the 350 ps limit.

Not run or unchecked
--------------------

* The rate is measured on the workload at seed 1 of the sign-off bench only; the simulator's seeds
  1 to 32 scatter by about 2 beats a kilocycle around their mean.
* The stall monitor's window and taps are the project's own; sign-off does not read them.
* The engine's yield to a waiting linker is not in the state pipeline model.
