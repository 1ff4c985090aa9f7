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
