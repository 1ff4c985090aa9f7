Output rate of the workload run
===============================

The workload run of the testbench reported ``out_beats_per_kcycle`` 692 against the specification's
950 at commit c09f230 (all twelve runs passing, grant latency 12). We counted the cause of every
stall cycle with counters in a scratch copy of the testbench (not committed), on the workload at
seed 1, in Verilator.

Where the cycles go
-------------------

.. list-table::
   :header-rows: 1

   * - Per cycle, in the output window
     - batch 16
     - batch 28
   * - Scheduler issues a beat plan
     - 71.5%
     - 75.1%
   * - Scheduler waits for the next grant
     - 7.1%
     - 5.1%
   * - Ingress header held, pool full
     - 12.0%
     - 2.5%
   * - Ingress payload held by the packer
     - 17.1%
     - 21.5%
   * - Status parser busy
     - 98.3%
     - 98.2%

The bank arbiter costs nothing: the payload store refuses a write in 29 cycles of 62,328 and never
holds one. The grants find little data (about 2 KB unsent over 24 bearers, 19.5 data beats a grant
on average, 1,416 empty answers), because the pool stays full of pieces that the peer has
acknowledged but the parser has not yet released (about 350 of 512 blocks).

Cause
-----

- The status parser frees about 0.34 blocks a cycle. Each status PDU costs about 49 fixed cycles
  and 1.3 cycles a released piece, and the run needs about 0.46 blocks a cycle for 950.
- Once the parser keeps up, the packer's cost per packet (header decode, linker hand-off, bearer
  cache misses, descriptor writes at the pool's lowest priority) holds the figure near 740.
- An SDU header is taken only after its blocks are reserved, which costs two idle cycles and the
  header beat for every packet. Over the window this alone bounds the run at 953 beats a kilocycle,
  with no other stall at all.

Change
------

The release batch of the parser grows from 16 to 28 pieces, so a status PDU takes fewer release
state operations (1,860 fell to 1,369). The batch list already holds 32 entries and the room check
keeps at most 29 in use, so no register or path is added; the change is a constant in one 5-bit
compare.

.. list-table::
   :header-rows: 1

   * - Figure (run, seed 1)
     - batch 16
     - batch 28
   * - ``out_beats_per_kcycle`` (workload)
     - 692
     - 738
   * - ``small_sdu_beats_per_kcycle`` (small)
     - 238
     - 241
   * - ``backpressure_beats_per_kcycle`` (backpressure)
     - 558
     - 562
   * - ``grant_latency_cycles`` (largest)
     - 12
     - 12
   * - Mutants caught, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20

Still missed
------------

950 is missed after three passes on the core (two passes on the packer and scheduler, and this
one on the parser), and stays in the pending list with 738. Reaching it needs a release engine
apart from status parsing, a pipelined packer front end and headers taken without the reservation
look while the pool has room, each a structural change to three units. A 32-entry bearer cache in
the packer (about 1,000 more flops) and a scheduler walk that yields the pool port to the parser
more often were tried and gave no gain.
