Builder count from the first synthesis
======================================

The plan sets the top's parameter ``BUILDERS`` once, at the first synthesis of the complete RTL, to the value whose cell count lies nearest 50,000. We synthesized the RTL of commit 65cdca8 (all units written, before any timing work) three times with the project's synthesis script at SS, changing only the parameter, on 3 threads each:

.. list-table::
   :header-rows: 1

   * - BUILDERS
     - cells
     - cell area (um2, macros included)
     - worst slack, ideal clocks (ps)
   * - 1
     - 42,036
     - 15,688
     - -372
   * - 2
     - 46,051
     - 16,209
     - -437
   * - 3
     - 48,606
     - 16,574
     - -362

Each builder adds about 2,600 cells (a plan register, two crossbar registers of 128 bits, the byte rotator and the beat register). Three builders give the count nearest 50,000, so ``BUILDERS`` is 3. Two builders already sustain one beat per cycle, so the third gives each builder three cycles per beat and changes neither the throughput nor the latency.

The worst paths of all three runs lie in the core, not the builders: the ingress data into the packer's decode without a port register (-356 to -437 ps). They are fixed in the RTL before placement. An earlier trial synthesis on an unfinished core gave 41,076 cells with two builders; it is not used for the decision.

Two builders
------------

The count of three was chosen by cell count alone, on RTL that was far from finished. Since then
the core has grown by the output-rate work (runs/output-rate.rst), and the block, at 62,845 cells
with three builders, started at 57.4% utilization in the outline frozen for 54%
(runs/area-recovery.rst). Two builders, as the specification plans them, sustain the same one beat
per cycle, so we synthesized and placed with ``BUILDERS = 2`` and measured the rate and the
builders' own paths.

.. list-table::
   :header-rows: 1

   * - figure
     - ``BUILDERS = 3``, release-1.1 (e452b1f)
     - ``BUILDERS = 2``, same RTL otherwise
     - ``BUILDERS = 2``, release 1.2 RTL (7d49124)
   * - cells after synthesis, macros not counted
     - 62,845
     - 57,210
     - 56,855
   * - registers
     - 14,475
     - 13,946
     - 13,662
   * - cell area after synthesis, macros included (um2)
     - 18,892.2
     - 18,322.5
     - 18,209.1
   * - workload rate, beats per 1,000 cycles
     - 958 (sign-off bench)
     - 957 (simulator)
     - 958 (sign-off bench)
   * - grant latency, cycles
     - 12
     - 12
     - 12
   * - placed setup slack, rotator into the beat register (ps)
     - +212.7
     - +254.9
     - +284.8
   * - placed setup slack, bank read into the crossbar register (ps)
     - +216.0
     - +247.1
     - +326.8

The first column is release-1.1's synthesis at medium effort and its placed database; the other two
are synthesized at high effort, which alone gave 148 um2 less area than medium with two builders
(59,653 cells and 18,470.0 um2 at medium, against 62,845 cells with three builders). The slacks are the worst over all builders, from the placed database with
estimated wires at SS, ideal clocks. The third column also has the two-entry payload write buffer
and four queued descriptor writes (runs/area-recovery.rst, Recovery).

The rate stays, and both builder paths keep more than 200 ps, because a builder's three stages do
not depend on how many builders share the work. ``BUILDERS`` is therefore 2 from release 1.2 on. The
block is then about 57,000 cells, not the 50,000 of the first estimate. The plan now gives that
size, with its parameter set as it is.
