First routed layout
===================

These runs took the placed database of place-4 through the clock stage, global routing, detailed
routing, fill, the final DEF and database, and the GDS merge, on 6 threads, in a build folder of
their own. The netlist is the one place-4 was made from (two builders). The flow's timing is at SS
and FF in one session, in func mode only, with 5% OCV and the 10% macro derate. Sign-off ran on the
routed DEF and GDS with 6 cores.

State RAM clock pin (clock-4)
-----------------------------

In clock-3 the state RAM in the north-east corner was the latest sink at 367.5 ps. Its feed buffer
may only take a tree net within 40 um, and every net there is a late leaf: the best of them put the
pin 44 ps after the registers' mean. The registers themselves ended at 341.7 ps.

Each macro whose pin lands more than 20 ps from the mean is now fed again from a net up to 100 um
away, aimed by the delay that its own buffer and feed wire were seen to add, for up to three rounds.
The state RAM moved to a leaf 44 um away that arrives 38 ps earlier::

    CLOCK round 1: u_state.u_state_ram.u_macro/clk at +43.8 ps from the mean, now fed from clknet_leaf_32_clock_tap_out
    CLOCK u_state.u_state_ram.u_macro/clk at +10.1 ps from the mean

The other nine macros kept their feeds and lie within 14 ps of the mean. The clock report passed,
and the latest sink is now a register::

    clock   corner  sinks  insertion earliest   latest    skew    mean  ports worst_port
    clk     ss       8681      341.7    287.7    317.2    29.5   297.2   3946      +13.5
    clk     ff       8681      209.2    176.7    194.5    17.7   184.2   3946       +9.7

Global-route overflow (groute-4 to groute-6)
--------------------------------------------

All 13 edges of groute-3 were horizontal and over the adjusted capacity by one track, with real
tracks free. Nine lay in the 12.2 um gap between the east bank pair and the retransmission and
configuration RAMs, two in the gap above the west pair beside the channel, and one each over bank 3
and over the configuration RAM, where only M6 runs east and west. The gaps and the M6 tracks over
the macros are the only ways between the centre channel and the side regions. Many of the nets
there are the state pipeline's rows and the state RAM's read data on their way to the channel.
Total demand was 21% of capacity, so the overflow was local.

- Reserve (groute-4). M2 and M3 keep 25% of their tracks for pin access, and M4 to M7 now keep
  15%, since they carry only through-wires and macro pin escapes. The gap then routed, and two
  edges on M6 remained, over the corner of the descriptor RAM desc1 beside its pin edge::

      comment: capacity:7 usage:8 congestion:1
      bbox = (88.3500, 102.6000) - (88.9200, 103.1700) on Layer -

- Gap density (groute-5, dropped). A rerun from the floorplan put partial placement blockages of
  60% over the gaps above the four banks for global placement alone (at 40% the cell density in the
  gaps fell from about 45% to 16%). The same two edges overflowed at the desc1 corner, and the
  path-delay group lost 12 ps of setup after the tree (-1.8 ps), so the change was taken back.
- M6 over macros (groute-6). Over the ten macros M6 is the only horizontal layer, so it keeps 10%.
  No edge was then over capacity. The channel width and the halo were left as they are, since the
  last edges lay on M6 over the macro and not on the M4 escapes at its pin edge.
- Stale report. The router writes the congestion report only when edges are over capacity, so the
  stage kept counting the report of groute-4 and stopped. The stage now removes the old report
  before routing.

Detailed routing (route-1 to route-5)
-------------------------------------

The router reached no violations after six passes in 12 s of wall time at every attempt. The stage
stopped on these in turn, each now mended in the scripts:

- route-1: the trunk's rule of double width on M6 and M7. The kit's width tables allow 0.032 or
  0.16 um there, not 0.064, so the router drew the trunk at the least width without the rule's
  spacing (DRT-9973). The trunk rule now keeps the layers' width and doubles the spacing. The same
  run reported that no step holds the kit's metal density rules on M5 and above (DRT-9890); the
  flow adds no metal fill, and this message is let pass.
- route-2: the antenna check reports as an error that the kit's LEF has no antenna rules
  (ANT-9700). This message is let pass too.
- route-3: no filler for the LVT cells (DPL-0050). The LVT fillers are now listed.
- route-4: timing after extraction read no parasitics (STA-9772), since `extract_parasitics`
  without `-for_timing` keeps them for the SPEF.
- route-5: the GDS merge stopped on the DEF's via cells (VIA_*), which have no kit layout. They now
  keep their shapes, and the macro cells are written empty rather than with their LEF abstracts.

Held nets (groute-8, route-6)
-----------------------------

Sign-off on route-5 found six pins over the 320 ps slew limit at SS, all on one net: an INVx1
driving 100 um behind an input that case analysis holds constant in func mode::

    fail slew/func/SS: 6 pins over; worst _42956_/A1 0.3267 ns (at most 0.32)

The flow's timer gives such nets no slew, so repair never saw it. At global route, slew and load are
now repaired once with the case analysis lifted (12 buffers in 5 nets), before timing repair with the
constraints read again. Route-6 routed clean in 20 s and merged to GDS. The picture
``doc/img/routed.png`` (``make route-picture``) shows route-6 without its supply mesh.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (limit)
     - clock-3, groute-3
     - clock-5, groute-8, route-6
   * - Insertion at SS, late with derate (350 ps)
     - 367.5
     - 341.7
   * - Skew at SS, registers and macros (80 ps)
     - 53.1
     - 29.5
   * - Insertion and skew at FF (350, 80 ps)
     - 225.4, 33.4
     - 209.2, 17.7
   * - Global-route edges over capacity (0)
     - 13
     - 0
   * - Setup and hold WNS after global-route repair, SS / FF (ps)
     -
     - +19.1 / +8.3
   * - Router violations
     -
     - 0
   * - Setup WNS SS, hold WNS FF, flow's extraction (ps)
     -
     - +24.1 / +5.6
   * - Cells, cell area, utilization
     - 43,797, 6,816 um2, 55% (placed)
     - 47,126, 7,139 um2, 55.6%

The clock figures of the right-hand column are from the clock report on clock-5's database, with
placement estimates. On groute-8's global routes the same report gives 346.6 ps of insertion and
34.3 ps of skew at SS, with the worst port register at +23.1 ps. The figures rest on the
typical-only fakeram views and are estimates.

Sign-off
--------

Route-6 went through one whole sign-off run on 6 cores in 59 minutes (route-5 had `--only
slack,electrical` and then `--only layout,decks`). Placement, macros, grid, routing, DRC (69 of the
die's 345 windows), LVS, equivalence, parasitics, corners, clocks, SDC, constraints and exceptions
passed. The kit has no antenna rules. Sign-off reads a mean clock arrival of 282.7 ps at SS, 23.6 ps
of skew, 10.6 ps of port skew and 35 ps of clock slew.

.. list-table:: Worst slack on route-6 (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +38.0
     - +203.9
     - +282.2
     - +16.2
     - +12.8
     - +7.6
   * - shift
     - +3262
     - +3311
     - +3338
     - -132.8
     - -114.1
     - -105.5
   * - capture
     - -43.9
     - +179.5
     - +265.7
     - +16.2
     - +12.8
     - +7.6
   * - mbist
     - +38.0
     - +203.9
     - +282.2
     - -55.2
     - -61.0
     - -66.7

The failing items::

    fail hold/shift/SS: -0.13278 ns (at least 0), u_status_fifo.wr_gray_q[3]$_DFF_P_/QN to u_status_fifo.g_wr_gray_sync[3].u_sync.stage_q[0]$_DFF_P_/D; 8 of 19106 endpoints miss
    fail setup/capture/SS: -0.043933 ns (at least 0), rst_n to u_status_fifo.wdata_q[1]$_DFFE_PP_/D; 37 of 19130 endpoints miss
    fail hold/mbist/FF: -0.066684 ns (at least 0), u_status_fifo.u_fifo_ram.g_pipe.stage_q[34]$_DFF_P_/QN to u_status_fifo.u_fifo_ram.u_macro/waddr_in[3]; 71 of 19104 endpoints miss
    fail port_buffers: 145 ports meet logic with no buffer or pad between: gnt_bearer[0], gnt_bearer[11], ...
    error run: the workload test=workload fails on the final netlist: ... scan_out is ffff in functional operation

- slack: every miss is in the status FIFO and outside func mode. The flow repairs hold with the
  func constraints alone, where the write pointer's Gray code reaches its synchronizers as a
  crossing without a hold check and the FIFO RAM's write pipe runs on `ul_clk`. In shift the
  former is a timed path, and in MBIST the write side runs on `clk`. The capture miss is the
  reset's bound into the FIFO's write data.
- electrical: 145 ports meet logic with no buffer between. The slew misses of route-5 (six pins,
  327 ps against 320) are gone in route-6.
- power and ir: not measured. The bench holds `scan_out` to zero in functional operation, which
  the stitched chains do not give, so the workload stops on the final netlist.
- bench, coverage, mutants, gatesim, rtl and goals: run against the RTL and bench in the working
  tree, which have moved on since the netlist of place-4 (grant test: first beat 14 cycles after
  the grant; 4,277 of 8,569 registers differ; 638 output beats per 1,000 cycles against 950).
- structure: the three lockup latches are not listed under `[[allow]]`, and 16 `in_tkeep` inputs
  are unread. crossings: the resets, the FIFO's clock switch and the MBIST status bits have no
  `[[crossing]]` entry. record: no row in `runs/signoff.csv`.

Not done
--------

- Hold repair in shift and MBIST modes, and the capture-mode reset bound into the FIFO.
- Port buffers, which belong to the placement stage.
- Static IR drop, which waits for the bench's `scan_out` check.
- The plan still asks for a trunk of double width, which the kit's M6 and M7 do not allow.
- Metal fill: the kit's density rules on M5 and above are neither held nor checked.
- The insertion at SS on global routes leaves 3.4 ps to the limit; the three-builder netlist will
  need the same clock report.
