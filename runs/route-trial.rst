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

Three-builder netlist (clock-6 to route-8)
------------------------------------------

These runs took place-5 (commit 2c62947, 61,723 placed cells, 12,421 clock sinks on ``clk``)
through the clock stage, global and detailed routing and the GDS merge on 8 threads. Clock-6 to
route-7 ran the scripts as they stood. Clock-7 to route-8 added port buffers and hold repair in the
shift and MBIST modes to the clock stage. Each full pass took under 6 minutes.

Clock report
~~~~~~~~~~~~

The clock report fails in both runs, on the insertion at SS alone::

    clock   corner  sinks  insertion earliest   latest    skew    mean  ports worst_port
    clk     ss      12421      416.1    338.6    386.2    47.7   348.5   5863      +14.9
    clk     ff      12421      252.5    205.2    235.1    29.8   214.1   5863      +10.0
    MISS clk ss insertion 416.1 ps, limit 350

The core is now 238.9 x 149.0 um, so the trunk is 233.5 um long and takes five buffers where
place-4 needed four, and the tree below the tap serves 43% more sinks. The registers' mean at SS
moved from 297.2 to 348.5 ps. In clock-7 the tree came out at 393.2 ps of insertion and 38.4 ps of
skew. The same report on the global routes of groute-9 gave the figures of clock-6 unchanged. The
state RAM was again the one macro fed a second time, and all ten macros end within 20 ps of the
mean.

Reset bypass in the netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst path in func after the tree is a port-to-port path under the reset's bound of one core
period. It starts at the ``rst_n`` pin and ends at ``st_tready``, with the registers' mean arrival
(about 380 ps at SS) as its input delay::

    fail output_setup/func/SS: -0.039921 ns (at least 0), rst_n to st_tready; 1 of 182 endpoints miss

Synthesis built the core reset synchronizer's test bypass (``test_mode ? rst_n : stage_q[1]``) as an
OA222 (``_078459_``) that also carries the consensus term ``!rst_n | !stage_q[1]``. With
``test_mode`` held at 0 the pin is logically out of the function, but case analysis cannot remove the
term, so the timer and the crossing check see ``rst_n`` reach 5,623 flip-flops and clock-gate enables
in func. The same path gives the capture miss (-57.5 ps). The mend belongs to synthesis or the RTL,
which should build the bypass as a mux whose select blocks the pin. The uplink and TAP resets pass
the crossing check.

Crossings and structure
~~~~~~~~~~~~~~~~~~~~~~~

Entries were added to the sign-off configuration for the three lockup latches
(``scan_lockup_*``), for ``in_tkeep`` as an unread input, and for every crossing. The synchronized
crossings are the status FIFO's Gray pointers and open flag, the clock switch's handshake, the
TAP's MBIST request and enable into ``clk``, the MBIST acknowledge and status into ``tck`` and the
diagnostic flags into ``tck``. Four entries are taken on their reasons alone:

- the resets in shift, capture and MBIST (scheme other), since test mode bypasses the synchronizers
  in scan and the pins are held deasserted during MBIST;
- the MBIST command pipe into the FIFO RAM's write pins in func and capture (static), where the
  pipe's enable stays low;
- the FIFO's own write registers into those pins in MBIST (static), where the MBIST inputs are
  selected and the FIFO takes no writes;
- ``u_status_in.wake_q[1]`` into ``scan_out[15]`` outside shift (other). This uplink register ends
  chain 15, and the port carries data only in shift.

.. list-table:: Crossings and structure
   :header-rows: 1

   * - Run
     - Structure
     - Crossings
   * - route-7, no entries
     - fail: 3 latches, 16 unread inputs
     - fail: about 5,900 unlisted crossings in each of func, capture and MBIST
   * - route-7, with the entries
     - pass, 7 of 7
     - fail, 15 of 16: reset/rst_n, from the bypass term above
   * - route-8, with the entries
     - pass, 7 of 7
     - fail, 15 of 16: reset/rst_n, as on route-7

Port buffers and test-mode hold (clock-7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock stage now buffers every input and output before the tree (248 input and 182 output
buffers). The clock pins and the reset nets are left alone, and ``scan_en`` and ``test_mode``, which
``buffer_ports`` skips under case analysis, get a buffer each by ``insert_buffer``. After the tree,
shift and MBIST are set up as timing modes of their own at SS and FF beside func, and one
``repair_timing`` covers all six scenes. It inserted 2,893 hold buffers, where the func-only repair
of clock-6 inserted 2,157.

The repair reported a final hold slack of +5 ps, but after legalization and a new estimate shift
read -67 ps and MBIST -25 ps at FF, and sign-off on route-8 agreed. The shift misses are again the
write pointer's Gray code into its synchronizers, now 8 endpoints. In shift the pointer is launched
on ``ul_clk`` about 104 ps after the edge and captured on ``clk`` at about 340 ps, so each bit needs
some 240 ps of delay at FF. A second pass on hold alone after legalization (clock-8) added 220
buffers and brought every mode to +7.3 ps at FF in the flow's estimate, with func setup unchanged
(+11.2 ps for ``clk`` at SS). Electrical now fails on ``ul_rst_n`` alone, which meets an AND gate
straight from the pin.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure (limit)
     - clock-6, groute-9, route-7
     - clock-7, groute-10, route-8
     - clock-8, groute-11, route-9
   * - Insertion at SS, skew at SS (350, 80 ps)
     - 416.1, 47.7
     - 393.2, 38.4
     - 393.2, 38.4
   * - Insertion at FF, skew at FF (350, 80 ps)
     - 252.5, 29.8
     - 237.2, 22.4
     - 237.2, 22.4
   * - Worst port register from the mean, SS and FF (25 ps)
     - +14.9, +10.0
     - +14.8, +10.2
     - +14.8, +10.2
   * - Global-route edges over capacity (0)
     - 0
     - 0
     - 0
   * - Router violations
     - 0
     - 0
     - 0
   * - Setup WNS at SS, clk and the reset bound, flow's extraction (ps)
     - +31.3, -47.7
     - +16.6, -38.9
     - +20.2, -41.7
   * - Hold WNS at FF, func, flow's extraction (ps)
     - +4.2
     - -2.4
     - +8.6
   * - Utilization after global-route repair
     - 56.2%
     - 56.5%
     - 56.6%

.. list-table:: Sign-off slack on route-8 (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - -39.9
     - +218.4
     - +11.4
     - +6.2
     - +0.7
   * - shift
     - +3181.6
     - +3301.7
     - -20.4
     - -44.4
     - -57.0
   * - capture
     - -57.5
     - +206.9
     - +11.4
     - +6.2
     - +0.7
   * - mbist
     - -39.9
     - +218.4
     - +11.4
     - +6.2
     - -15.2

Every setup miss is the reset path above. In func the ``clk`` group has +28.9 ps at SS. Against
route-6, shift hold went from -132.8 to -57.0 ps and MBIST hold from -66.7 to -15.2 ps (40
endpoints at the FIFO RAM's write pins). Func hold at FF is +0.7 ps, against +4.2 ps from the flow
on route-7.

Sign-off on route-9 (slack and electrical, 15 minutes) passed hold in every mode and corner, the
least being +8.3 ps at FF. Setup at SS is -41.6 ps in func and MBIST, on the reset path above, and
-144.0 ps in capture, where 7 endpoints miss from ``rst_n`` into the Gray pointer synchronizers'
first stages. In capture the reset bypass is live and the pin reaches those stages' D inputs through
the shift hold buffers. Electrical fails on ``ul_rst_n`` alone. Crossings and structure were not run
again on route-9.

Not done
~~~~~~~~

- Insertion under 350 ps at SS. Longer trunk stages or a shallower tree below the tap are the
  candidates, and neither was tried.
- The reset bypass term, which needs a change in synthesis or the RTL.
- The capture miss from ``rst_n`` into the Gray pointer synchronizers, which the shift hold buffers
  brought on. The global-route stage still repairs func alone.
- ``ul_rst_n`` has no port buffer, because the reset pins were kept out of port buffering.
- Only slack, electrical, crossings and structure were run on route-8. DRC, LVS, the clock checks and
  the rest of sign-off were not run.
