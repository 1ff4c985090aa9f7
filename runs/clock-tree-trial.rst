First clock tree and global route
=================================

These runs took the placed database of place-4 through the clock stage (``make clock``), the
project's clock report (``make clock-report``) and global routing (``make global-route``), on 8
threads. Timing is on placement estimates, at SS and FF in one session, with 5% OCV and the 10%
macro derate. Detailed routing, fill, the GDS and sign-off were not run.

Tree structure
--------------

The trunk is four BUFx16f (LVT) cells, placed by script from the clock pin up the west region,
east along the gap between the bank row and the north macros (86.2 to 98.4 um) and down the centre
channel to a tap at the core's mid-height, 219 um in all. Its nets carry a rule of double width and
spacing and are held to M6 and M7. The tree builder works below the tap with ``-max_skew 40``.
``ul_clk`` and ``tck`` get small trees from their pins.

Gated branches (clock-1)
------------------------

The first run listed the tap net and all 427 nets behind clock gates in ``-clk_nets``. Each net got
a tree of its own, and nothing balanced the gated branches against the rest::

    Clock clk  268.71 network latency u_state.p3_row[117]$_DFFE_PP_/CLK
               545.49 network latency u_store.buffer_data[42]$_DFFE_PP_/CLK
               276.77 skew

The trunk cells and nets are now ``dont_touch``, and the builder is run on the clock itself. It
keeps the trunk, builds below the tap and balances gated branches with the rest (skew 20 ps in the
builder's own figure, 8,675 sinks, 274 leaf buffers).

Macro clock pins (clock-2, clock-3)
-----------------------------------

The ten macro clock pins come off the clock before the tree and are put back after it. Hung on the
nearest leaf net (clock-2), they came 20 to 40 ps after the registers. Each now gets a BUFx12f of its
own, fed from the ungated tree net within 40 um whose arrival at SS is nearest 45 ps before the
registers' mean. In clock-3 nine macros fall within the registers' range. The state RAM in the
north-east corner is the one miss: no tree net within 40 um of its pin arrives early enough, and it
is the latest sink at 367.5 ps (late derate included), 26 ps after the latest register.

Trunk stages (clock-3)
----------------------

A trunk stage costs about 30 ps at SS, nearly all in the buffer, so five stages of 55 um took
148 to 172 ps to the tap's output, over the 120 ps budget. Four stages of 73 um brought the
registers' mean from 313 to 297 ps at SS.

Port registers
--------------

With the tree built from the clock, 3,946 registers lie on port paths in func mode (``out_tready``
and the grant reach deep). The trim step found none beyond 20 ps in clock-3, so no delay cell or
move was made. In clock-2 it moved 16 registers up one level and then delayed them again.

Global route (groute-3)
-----------------------

Global routing on M2 to M7 with a 0.25 capacity reserve ended with::

    [INFO GRT-9010] 13 gcell edges exceed the adjusted capacity by 13 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (155.0, 94.6) (157.3, 96.9) um: 100% of what detailed routing can fill

The stage stops on any edge over the adjusted capacity, so detailed routing was not started. The
overflow sits in the gap above the east bank pair and at the east pin edge of bank 3 (a run with a
0.2 reserve gave 13 edges too, at 165.3, 77.5 um). The picture ``build/clockwork/congestion.png``
shows the open tools' own global route of the same DEF. Their congestion heat map stayed empty
(GUI-0066), so it shows route density alone, which is highest in the gap above the bank row.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (limit)
     - clock-2
     - clock-3
   * - Insertion at SS, late with derate (350 ps)
     - 382.8
     - 367.5
   * - Insertion at FF (350 ps)
     - 228.9
     - 225.4
   * - Skew at SS, registers and macros (80 ps)
     - 49.9
     - 53.1
   * - Skew at FF (80 ps)
     - 28.0
     - 33.4
   * - Worst port register from the mean, SS and FF (25 ps)
     - +11.9
     - +13.6
   * - Setup WNS after repair, SS / FF (ps)
     -
     - +9.3 / +241.1
   * - Hold WNS after repair, SS / FF (ps)
     -
     - +18.1 / +5.3
   * - Global-route edges over capacity (0)
     -
     - 13

The clock report failed on clock-3 for the SS insertion alone. Skew is taken between the middles
of early and late arrival, insertion as the latest late arrival. Hold repair added 1,422
buffers. The figures rest on the typical-only fakeram views and are estimates.

Not yet done: insertion under 350 ps at SS (the macro feeds and the tree's depth), the global-route
overflow, detailed routing, fill, the GDS merge and the shift, capture and MBIST modes.
