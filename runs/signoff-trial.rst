Sign-off runs of the routed design
==================================

These runs took the whole flow from synthesis to the merged GDS (``make route``, 8 threads, about
4 minutes on this machine) and ran the sign-off command on the result, every check and every mode
(func, shift, capture, MBIST) at SS, TT and FF, with parasitics extracted from the routed layout.

Clock tree in SLVT (route-10)
-----------------------------

The LVT tree of the three-builder core had 393.2 ps of insertion at SS (clock-8), over the 350 ps
limit. The tree builder balances every ungated branch against the gated ones, so the clock gates'
own delay lands on every sink. The 533 clock gates, the five trunk buffers, the tree's buffers and
the ten macro clock buffers now take SLVT cells; the tree builder sees SLVT buffers for its own run
only, and every later repair keeps to RVT and LVT.

.. list-table::
   :header-rows: 1

   * - Figure at SS (limit)
     - clock-8 (LVT)
     - route-10 (SLVT)
   * - Insertion, latest late arrival (350 ps)
     - 393.2
     - 319.2
   * - Skew, registers and macros (80 ps)
     - 38.4
     - 32.7
   * - Worst port register from the mean (25 ps)
     - 14.8
     - 12.3
   * - SLVT share of cells (25%)
     - 0%
     - 1.2%

route-10 also carried the reset synchronizer's bypass as a kit AND-OR cell, port buffers on the
three reset pins, and the resets held deasserted in capture. Its reset paths met in every mode.

First whole run (signoff-10)
----------------------------

The run took 44 minutes on 8 cores. Slack passed in all four modes at all three corners, with
DRC, LVS, routing, clocks, electrical, the SDC checks and power. It failed on::

    FAIL  ir           0 of 2 items passed
        fail drop/VDD: 6.7453 % (at most 2.4), 47.2 mV at u_status_fifo.u_fifo_ram.u_macro
        fail drop/VSS: 7.7994 % (at most 2.4), 54.6 mV at u_status_fifo.u_fifo_ram.u_macro
    FAIL  crossings    11 of 16 items passed
        fail reset/rst_n: ul_rst_n to u_status_fifo.u_wr_reset.stage_q[0]: stage 1 of 2 must feed
        one flip-flop of its own clock and nothing else, and feeds scan_out[15], ...

- The bump list in the configuration had been written from an earlier, smaller placement, and the
  script took whole pitches inside the core: eight bumps over the south-west part, none over the
  north-east. It now centres the array on the core and reaches every edge (15 bumps).
- Chain 15 ended on the uplink reset synchronizer's first stage. The stitch now ends every chain on
  a ``clk`` flop whose D input comes from no port and no other clock within four gates, so no
  crossing entry for ``scan_out`` is needed.
- The bench, gatesim, coverage and mutants failed on testbench edits that were in progress during
  the run, and the exceptions check on an SDC edited while the run read it. Both are process faults,
  not design faults; the later runs were started on a still tree.

Power mesh (ir-13, ir-14)
-------------------------

With every bump listed, the drop fell to 3.05% on VDD and 3.39% on VSS, still over the 2.4% bar.
A map of the drop in 12 um squares showed 8 to 14 mV across most of the core, rising towards the
points midway between bumps of one net, and 17 to 24 mV around the status FIFO and the state RAM
in the north-east. Bumps of one net stand 100 um apart along each axis, so the M8 and M9 straps
carry the current sideways for up to 50 um, and their share dominated. The straps went from 1.6 um
every 12.5 um to 1.8 um every 6.25 um (the widest that one via cut per edge allows), which gives
each net 2.25 times the metal in both layers.

.. list-table::
   :header-rows: 1

   * - Static drop at the workload's power (2.4%)
     - signoff-10
     - ir-13
     - ir-14
   * - VDD
     - 6.75%
     - 3.05%
     - 1.58%
   * - VSS
     - 7.80%
     - 3.39%
     - 1.57%

Power of the workload run at TT is 67.3 mW, of which 51.2 mW is the macros' full-load figure that
the specification gives; the macros' share is an estimate, since their views are typical only.

Port buffer on ul_rst_n (signoff-15)
------------------------------------

The first ``make signoff`` (commit fe805be) ended SIGNOFF FAIL on one item::

    FAIL  electrical   24 of 25 items passed
        fail port_buffers: 1 ports meet logic with no buffer or pad between: ul_rst_n

The clock stage had put a buffer on ``ul_rst_n``, and a later repair took it out again, leaving the
pin on the AND gate that couples the two resets. The port buffers of the reset pins and test
controls are now held (``set_dont_touch``) from the moment they are inserted. Every other check
passed, and so did the project's own checks.

Release run (signoff-16)
------------------------

``make signoff`` on commit b05d4a3: the flow from the sources (4 minutes), the hand-off views, the
sign-off command with ``--record`` (47 minutes on 8 cores) and the project's own checks.

::

    SIGNOFF OPEN bellbird (not signed off): 27 passed; open: goals; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    PASS  clock-report-final
    PASS  check-layout
    PASS  scan-chains
    PASS  scan-sim
    PASS  mbist-sim
    PASS  reset-x

.. list-table:: Worst slack in ps, with parasitics from the routed layout and 5% OCV
   :header-rows: 1

   * - Mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +75.8
     - +260.2
     - +345.1
     - +29.5
     - +15.5
     - +9.9
   * - shift
     - +3169.2
     - +3248.6
     - +3292.9
     - +29.5
     - +15.5
     - +9.9
   * - capture
     - +75.8
     - +260.2
     - +345.1
     - +29.5
     - +15.5
     - +9.9
   * - mbist
     - +75.8
     - +260.2
     - +345.1
     - +29.5
     - +15.5
     - +9.9

The func, capture and MBIST modes share their worst paths in the core clock's logic, and the worst
hold path is the same in all four.

.. list-table:: Other figures
   :header-rows: 1

   * - Figure (limit)
     - Value
   * - Insertion at SS and FF, own clock report on extracted wires (350 ps)
     - 328.5 and 212.5 ps
   * - Skew at SS and FF (80 ps)
     - 34.1 and 23.0 ps
   * - Port registers from the mean, worst (25 ps own, 30 ps sign-off)
     - 11.2 ps
   * - Static IR drop, VDD and VSS (2.4%)
     - 1.58% and 1.57%, at the status FIFO
   * - Power of the workload at TT
     - 67.3 mW, 51.2 mW of it the macros' full-load figures
   * - Cells placed (logic cells), cell area
     - 64,941 (56,486), 9,982 um2
   * - SLVT and LVT share of cells (SLVT 25%)
     - 1.4% and 5.8%
   * - Scan chains (within 1%)
     - 16 of 783 to 784 flip-flops, 4 lockup latches
   * - DRC and LVS
     - 0 violations of 258 judged rules; 0 opens and 0 shorts in 66,513 nets
   * - Mutants (26 of 30, 14 of 20)
     - 26 of 30, 19 of 20
   * - Coverage (90%)
     - 98.4% of lines, 97.1% of branches

The deck's markers in 17 rules that stock blocks break too (74,282 markers) are not judged by the
sign-off command. The SRAM paths and the macro power rest on typical-only views and are estimates.
The one open item is the goal ``bench_out_beats_per_kcycle`` (742 of 950), recorded in
runs/throughput-trial.rst.
