Bellbird-RLC integration notes
==============================

Bellbird-RLC is one of the four RLC transmit slices of the baseband SoC, one for each cell group.
It is delivered as a hard block, ``bellbird``, flat on ASAP7, with one core clock of 850 MHz at the
SoC's south-west clock spine, an uplink clock for status PDUs from the north, an IEEE 1149.1 TAP,
16 scan chains and MBIST on its ten SRAM macros. Its ports and registers are specified in the
interface specification (Bellbird-RLC interface), and its construction in the plan (Bellbird-RLC
plan).

The measured figures in these notes come from the release run release-1.5, ``make signoff`` from a
clean checkout of commit 16d0859. They are taken from the routed DEF of the run, the sign-off
report, the project's own checks that ``make signoff`` ran after it, and the hand-off views made
from the run's routed database, and they stand in the tables marked release-1.5 (commit 16d0859).
The few figures that were measured once outside sign-off, or were not measured again on this
layout, name their own run. The budgets in the text are the specification's and do not change with
a run. Release 1.5 is a new layout in the outline of release 1.4 (commit a4cd82a) with one pin
added, and its changes are listed below. The layouts of release 1.4, release 1.2 (commit d1f7bc0)
and release-1.1 (commit e452b1f) are named only where a figure was not measured again or is kept as
history.

Changes from release 1.4
------------------------

Release 1.5 is a new layout in the outline of release 1.4, with one pin added, ``in_credit``, and
every other pin where it was.

* Ingress. The block hands the sender a credit for every free unreserved block on ``in_credit``,
  and the sender must start an SDU only with ``ceil(length/32)`` credits in hand and let the packets
  that need none pass an SDU that waits for credits (Grant and ingress rules below; interface
  specification, Block credit). The SoC's sender must count the credits. In return no SDU waits
  for blocks and no SDU is dropped for the pool: release 1.4's rejection of an SDU that had waited
  65,536 idle cycles is gone, and with it the loss of SDUs whose acknowledgement came late and the
  deadlock behind a waiting SDU while status PDUs kept coming.
* Status path. A malformed STATUS PDU aborted after a grant moved an entry into one of its pieces no
  longer loses that piece's pending-NACK flag, so a repeated NACK is not sent twice, and a NACK
  dropped on a full list clears no flag. An uplink reset drops every STATUS PDU that has not taken
  effect, including one read whole that waits for a grant, and a PDU takes effect only once its
  last word is read. A pause of the status stream never holds ``gnt_ready`` low.
* Abstract. ``bellbird.lef`` holds 476 pins, ``in_credit`` and the 475 of release 1.4.
  ``make release-compare`` finds the outline (241.92 x 153.36 um) and those 475 pins (layer and
  rectangle) equal to release 1.4's abstract, and ``in_credit`` new on M4 at the west edge, from
  y = 90.720 to 90.744 um. The SoC must route to ``in_credit``, and its routes to the other pins
  stand.
* Timing views. Release 1.4's 915 arcs are all there, none removed, and the 2 new ones are the
  clock-to-output arcs from ``clk`` to ``in_credit``. The values moved with the new placement. The
  table gives the largest shift of each port group, as ``make release-compare`` reads each table
  at transitions of 10 and 40 ps and loads of 2 and 20 fF. Every port still meets the
  specification's budget in sign-off, which times the ports with those budgets.

.. list-table:: Largest arc shifts against release 1.4, release-1.5 (commit 16d0859)
   :header-rows: 1

   * - ports
     - at SS (ps)
     - at FF (ps)
   * - ingress (``in_*``)
     - +47.86 (``in_tdata[11]`` hold)
     - +17.52 (``in_tready`` clock to output)
   * - grant (``gnt_*``)
     - -71.87 (``gnt_bytes[0]`` setup)
     - -35.04 (``gnt_bearer[30]`` setup)
   * - output (``out_*``)
     - +69.77 (``out_tdata[88]`` clock to output)
     - +30.02 (``out_tdata[88]`` clock to output)
   * - status (``st_*``)
     - +62.17 (``st_tdata[22]`` setup)
     - +42.07 (``st_tdata[22]`` setup)
   * - resets
     - -56.86 (``rst_n`` setup to ``clk``)
     - -29.54 (``rst_n`` setup to ``clk``)
   * - TAP (``tdi``, ``tdo``, ``tms``, ``trst_n``)
     - +63.27 (``tms`` setup)
     - +21.45 (``tms`` setup)
   * - scan (``scan_in``, ``scan_out``)
     - +154.50 (``scan_out[15]`` clock to output)
     - +60.99 (``scan_out[10]`` clock to output)

* Test. There are still 16 chains and 4 lockup latches, but the lengths, the inversions and the
  order of cells in every chain are new. The chains hold 13,650 flip-flops in lengths of 853 and
  854 (850 and 851 in release 1.4). Chains 2 to 15 now invert ``scan_out`` and chains 0 and 1 do
  not, the reverse of release 1.4, and the lockup latches stand in chains 6, 10 and 15 at new
  positions (see Scan chains). The test group must reload ``bellbird_chains.stil`` and
  ``bellbird_chains.txt``, shift to the new lengths and regenerate any capture patterns. The TAP
  and MBIST patterns (``idcode.svf``, ``mbist.svf``) are unchanged and need no reload.

Outline and pins
----------------

The origin is the die's south-west corner. The core is inset by 2.16 um on every side and holds
no cell outside it. Signal pins sit on the die edge, on M4 on the west and east edges and on M5 on
the north and south edges, each 0.024 um wide and 0.084 um deep and at least 0.096 um apart.

.. list-table:: Outline, release-1.5 (commit 16d0859)
   :header-rows: 1

   * - item
     - value
   * - die
     - 241.92 x 153.36 um (37,101 um2), 1.58:1
   * - core
     - 237.60 x 149.04 um, from (2.16, 2.16)
   * - cells placed, cell area, macro area
     - 67,912, 10,721 um2, 9,714 um2
   * - utilization
     - 55.45% at the floorplan, 58.1% routed
   * - signal layers, supply layers
     - M2 to M7; rails on M1 and M2, straps on M5 to M7, mesh on M8 and M9

Positions below run from the south-west corner: x along the south and north edges, y along the
west and east edges. The placer ordered bus bits by the cells they serve, not by index, so a range
gives the span of a group. The abstract (``bellbird.lef``) holds every pin's rectangle.

.. list-table:: Pins by edge, release-1.2 (commit d1f7bc0) to release-1.5 (commit 16d0859), which keep every pin, with ``in_credit`` added in release-1.5
   :header-rows: 1

   * - edge, layer
     - position (um)
     - pins
   * - south, M5 (40)
     - 2.652
     - ``clk``
   * -
     - 4.236 to 5.388
     - ``scan_in[0]``, ``[10]`` to ``[15]``, ``[1]`` to ``[6]``
   * -
     - 58.284 to 60.300
     - ``scan_out[15:0]``
   * -
     - 62.124 to 62.316
     - ``scan_in[7]`` to ``[9]``
   * -
     - 62.412 to 62.988
     - ``trst_n``, ``tms``, ``test_mode``, ``tdo``, ``tdi``, ``tck``, ``scan_en``, in that order
   * - west, M4 (149)
     - 2.028 to 3.084
     - ``in_tkeep`` bits 1 to 9 and 13 to 15
   * -
     - 70.764 to 91.596
     - ``in_tdata[127:0]`` with ``in_tlast`` (80.172), ``in_tvalid`` (88.620), ``in_tready`` (90.636) and ``in_credit`` (90.732, new in release 1.5) among its bits
   * -
     - 102.540
     - ``rst_n``
   * -
     - 150.636 to 150.924
     - ``in_tkeep`` bits 12, 11, 10 and 0, in that order
   * - north, M5 (69)
     - 169.836
     - ``ul_rst_n``
   * -
     - 183.660, 184.044
     - ``st_tlast``, ``st_tvalid``
   * -
     - 185.100 to 191.628
     - ``st_tdata[63:0]`` with ``ul_clk`` (185.196) and ``st_tready`` (186.732) among its bits
   * - east, M4 (216)
     - 2.028 to 2.316
     - ``out_tkeep`` bits 8, 7, 12 and 10, in that order
   * -
     - 2.412 to 14.604
     - ``out_tdata[127:0]``
   * -
     - 14.700 to 15.756
     - ``out_tkeep`` bits 0 to 6, 9, 11 and 13 to 15
   * -
     - 15.852, 15.948
     - ``out_tlast``, ``out_tready``
   * -
     - 16.044 to 17.484
     - ``out_tuser[15:0]``
   * -
     - 17.580
     - ``out_tvalid``
   * -
     - 62.220 to 77.676
     - ``gnt_bearer[31:0]``, ``gnt_count[2:0]`` and ``gnt_bytes`` bits 0 to 2, 6 to 11 and 13 interleaved, with ``gnt_valid`` (67.788) among them and ``gnt_ready`` (77.676) last
   * -
     - 138.828 to 151.116
     - ``gnt_bytes`` bits 4, 3, 5, 12, 14 and 15, in that order

Note that ``in_tkeep`` sits at both ends of the west edge. The block never reads ``in_tkeep``, but
the pins are still ports and must be driven. Six bits of ``gnt_bytes`` sit apart from the rest of
the grant, at the north end of the east edge, about 61 um beyond ``gnt_ready``, and ``out_tkeep``
sits on both sides of ``out_tdata``.

Clocks
------

The block has three clocks, each with its own pin. The SoC's clock spine ends at the ``clk`` pin,
2.652 um from the south-west corner, and the block's own tree runs from there to every register.
The farthest register lies about 360 um from the pin, measured along x and y. ``ul_clk`` and ``tck`` are asynchronous to ``clk`` and to
each other. Every crossing between them goes through synchronizers (Bellbird-RLC plan, section
Crossings), so the SoC need not relate their phases.

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - operation
     - scan shift
     - must be given
   * - ``clk``
     - south, 2.652 um from the corner
     - 1.176 ns (850 MHz)
     - 10 ns from the tester
     - a jitter within the 35.3 ps setup uncertainty (3% of the period) and the 8 ps hold uncertainty that the block's timing sets aside
   * - ``ul_clk``
     - north, x = 185.196 um
     - 2.034 ns (491.52 MHz)
     - 10 ns, in phase with ``clk``
     - 61.1 ps setup and 8 ps hold uncertainty. It must run whenever MBIST runs, because the status FIFO's write clock switch needs both clocks.
   * - ``tck``
     - south, x = 62.892 um
     - 20 ns (50 MHz) at most
     - held or free (the TAP is on no chain)
     - 600 ps setup and 8 ps hold uncertainty. TDI and TMS change on the falling edge, and TDO changes on the falling edge and is sampled on the rising one.

The specification bounds the tree to 350 ps of insertion and 80 ps of skew at SS, and keeps every
register on a port path within 25 ps of its clock's mean arrival. Port budgets count from that mean
arrival, so the SoC must balance its own port registers against the block's mean arrival in the
table below, not against the pin.

.. list-table:: Clock tree on extracted wires, own clock report, release-1.5 (commit 16d0859)
   :header-rows: 1

   * - clock
     - corner
     - sinks
     - insertion (ps)
     - earliest, latest (ps)
     - skew (ps)
     - mean arrival (ps)
     - worst port register from the mean (ps)
   * - ``clk``
     - SS
     - 13,534
     - 346.9
     - 287.8, 322.6
     - 34.8
     - 302.0
     - +17.1
   * - ``clk``
     - FF
     - 13,534
     - 224.6
     - 185.1, 209.1
     - 24.0
     - 196.0
     - +8.0
   * - ``ul_clk``
     - SS
     - 126
     - 106.2
     - 96.4, 97.9
     - 1.5
     - 97.3
     - -0.9
   * - ``ul_clk``
     - FF
     - 126
     - 64.1
     - 58.1, 59.6
     - 1.4
     - 59.0
     - -0.8
   * - ``tck``
     - SS
     - 85
     - 131.0
     - 117.5, 121.9
     - 4.4
     - 120.2
     - +1.7
   * - ``tck``
     - FF
     - 85
     - 87.0
     - 76.0, 81.2
     - 5.2
     - 79.1
     - +2.1

Resets
------

Each clock has its own active-low reset pin. ``rst_n`` and ``ul_rst_n`` reset their logic
synchronously through two-stage reset synchronizers, so their clocks must run while they are low.
``trst_n`` is the asynchronous TRST of IEEE 1149.1.

.. list-table::
   :header-rows: 1

   * - pin
     - clock
     - to take effect
     - after release
   * - ``rst_n`` (west)
     - ``clk``
     - low for at least 2 ``clk`` cycles
     - logic leaves reset 2 cycles after the pin rises, then sweeps its memories for at most 300 cycles. ``in_tready``, ``in_credit`` and ``gnt_ready`` stay low until the sweep is done, and ``st_tready`` too. The 512 credits of the empty pool follow, one a cycle.
   * - ``ul_rst_n`` (north)
     - ``ul_clk``
     - low for at least 2 ``ul_clk`` cycles
     - ``st_tready`` stays low for 4 more ``ul_clk`` cycles. Either reset empties the status FIFO on both sides.
   * - ``trst_n`` (south)
     - ``tck``
     - at once
     - the TAP's reset releases on the second rising edge of ``tck``, and the TAP stays in Test-Logic-Reset until TMS is low at a rising edge

The order is:

#. Start ``clk`` and ``ul_clk``, with ``test_mode`` and ``scan_en`` low.
#. Hold all three resets low, for at least 2 cycles of ``clk`` and of ``ul_clk``. A core reset
   alone also empties the uplink side of the status FIFO through a synchronizer on ``ul_clk``, so
   ``ul_clk`` must run for at least 2 of its cycles while ``rst_n`` is low. If ``ul_clk`` is stopped
   throughout a core reset, the uplink side keeps its write pointer, and an uplink reset must come
   before the core reset with no status word offered in between.
#. Release them in any order. Keep ``trst_n`` low in operation, so that no TAP sequence can start
   MBIST and close the functional ports.
#. Set the sender's credit count to 0 and wait for ``gnt_ready``. ``in_tready`` rises with it when
   a packet is waiting, and the credits follow. The status stream
   discards words up to the next ``st_tlast`` after either reset, so the first status PDU after a
   reset is lost.

``test_mode`` must change only while all three resets are held. The reset bypass that it selects is
a kit AND-OR cell with no consensus term, so a change of ``test_mode`` with a reset released can
pulse the reset of the whole domain. After MBIST a core reset must follow before any traffic,
because the macros hold March data.

.. list-table:: Release from unknown state, ``reset-x`` on the routed netlist, release-1.5 (commit 16d0859)
   :header-rows: 1

   * - figure
     - value
   * - ``gnt_ready`` high after the core reset's release
     - ``clk`` cycle 260 (at most 306 allowed by the check)
   * - ``st_tready`` high after the release
     - ``ul_clk`` cycle 152

Port budgets and constraints
----------------------------

Every input is assumed driven by a BUFx2_ASAP7_75t_R and every output loaded by 4 fF. Delays count
from the mean clock arrival at the block's registers (see Clocks). Every minimum is 0, so an input
must not change before the block's registers see the clock edge. The last column is the period
less the budget, before the setup uncertainty and the derates.

.. list-table::
   :header-rows: 1

   * - pins
     - clock
     - input, at most (ps)
     - output, at most (ps)
     - left to the block (ps)
   * - ``in_tvalid``, ``in_tdata``, ``in_tkeep``, ``in_tlast``
     - ``clk``
     - 470
     -
     - 706
   * - ``gnt_valid``, ``gnt_bytes``, ``gnt_bearer``, ``gnt_count``, ``out_tready``
     - ``clk``
     - 530
     -
     - 646
   * - ``in_tready``, ``in_credit``, ``gnt_ready``, ``out_tvalid``, ``out_tdata``, ``out_tkeep``, ``out_tlast``, ``out_tuser``
     - ``clk``
     -
     - 590
     - 586
   * - ``st_tvalid``, ``st_tdata``, ``st_tlast``
     - ``ul_clk``
     - 910
     -
     - 1,124
   * - ``st_tready``
     - ``ul_clk``
     -
     - 590
     - 1,444
   * - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 6,000
     - 6,000
     - 14,000
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 30% of the period (352.8 at speed)
     - 30% of the period
     - 70% of the period
   * - ``rst_n``, ``ul_rst_n``, ``trst_n``
     - own clock
     - bounded to one period of the clock from the pin, clock insertion ignored, no hold
     -
     -

In scan shift every port takes 30% of the 10 ns period (3 ns) in and out. Each mode has its own
SDC in constraints/, and each sources constraints/bellbird.sdc, which holds the clocks, the budgets
above and the exceptions.

.. list-table::
   :header-rows: 1

   * - mode
     - SDC
     - what it times
   * - func
     - constraints/func.sdc, handed off as ``bellbird_func.sdc``
     - operation at speed, FIFO written on ``ul_clk``
   * - shift
     - constraints/shift.sdc, handed off as ``bellbird_shift.sdc``
     - the chains at 10 ns, ``clk`` and ``ul_clk`` in phase
   * - capture
     - constraints/capture.sdc, handed off as ``bellbird_capture.sdc``
     - launch and capture at speed, resets held
   * - mbist
     - constraints/mbist.sdc, handed off as ``bellbird_mbist.sdc``
     - MBIST at speed, FIFO written on ``clk``

The mode files take the mean clock arrival from the sign-off's own SDC procedure
(``at_mean_arrival``), which the SoC's tools may not have. The handed-off SDCs are the mode files as
read on the routed layout, with the reference pins resolved, so each stands alone. The exceptions
and what they cover are in the record of timing exceptions (Timing exceptions of the routed design).

Grant and ingress rules
~~~~~~~~~~~~~~~~~~~~~~~

Two rules of the interface specification bind the SoC's side of the ports (Bellbird-RLC interface,
sections Grant and Ingress). The block relies on both.

* While ``gnt_valid`` is high and ``gnt_ready`` low, ``gnt_bytes``, ``gnt_bearer`` and ``gnt_count``
  must hold their values. The block may read a waiting grant before it takes it, so a grant whose
  fields change while it waits can be served with the old ones.
* The sender must keep the block credit (interface specification, section Block credit). It
  counts the cycles with ``in_credit`` high from 0 at each core reset, sends an SDU header only
  while it holds ``ceil(length/32)`` credits and spends them with that header. The block hands out
  512 credits after each core reset's sweep, one a cycle, and one more for every block that becomes
  free and unreserved, so the SoC's count never exceeds 512 while it keeps the rule. REFILLs and
  CONFIGs need no credit.

An SDU that waits at the sender for credits must not hold back the packets behind it that need
none. REFILLs and CONFIGs of other bearers pass it, and a re-establishment of its own bearer
discards it. A sender that keeps one queue in order can hold the pool for ever, for example with a
second 9,000-byte SDU waiting for credits ahead of the REFILLs of the first. Within the rule the
block never waits for blocks and no SDU that it takes is lost for lack of room. An SDU sent without
its credits waits at the head of the ingress with ``in_tready`` low until blocks are released, and
nothing behind it moves. The block does not reject it.

Credits are lost until the next core reset when the sender frames a packet wrongly so that the
block takes the next SDU header as payload. A sender that breaks the rule can end with more credits
than free blocks until the next core reset, and its SDUs sent with their credits can then wait for
blocks (interface specification, Block credit). The block keeps no poll timer, so while the peer
sends no status PDU the stored blocks and their credits stay out. The SoC's sender needs its own
timer for an SDU that waits for credits, and re-establishes the bearer whose poll went unanswered.

A credit leaves 3 cycles after its block is released (4 after a rejected packet frees it), one a
cycle, which is twice the rate at which the ingress can fill blocks. ``in_credit`` is high for one
``clk`` cycle per credit, so a sender on another clock must count it on ``clk`` before crossing.

Test pins by mode
-----------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - ``trst_n``
     - ``rst_n``, ``ul_rst_n``
     - clocks
   * - func
     - 0
     - 0
     - 0
     - as in Resets
     - ``clk`` and ``ul_clk`` at speed
   * - shift
     - 1
     - 1
     - 0
     - 1
     - ``clk`` and ``ul_clk`` at 10 ns, in phase
   * - capture
     - 0
     - 1
     - 0
     - 1, from the last shift edge through launch and capture
     - ``clk`` and ``ul_clk`` at speed
   * - mbist
     - 0
     - 0
     - TRST statements of the patterns, then 1
     - pulsed low, then 1 for at least 400 ``clk`` cycles before the first vector
     - ``clk`` and ``ul_clk`` at speed, ``tck`` at 50 MHz at most

With ``test_mode`` high the reset synchronizers pass ``rst_n`` and ``ul_rst_n`` straight through,
the FIFO's write clock stays on ``ul_clk`` and the TAP cannot start MBIST. ``scan_en`` and
``test_mode`` are constant in every mode, so no mode times their own paths. Measured once with
them timed, on the layout of run signoff-16 (Timing exceptions of the routed design), ``scan_en``
reached the last of its 13,068 pins 1.97 ns after it changed at SS, and ``test_mode`` its last pin
after 1.32 ns. The release layout has more scan flops and was not measured again. The tester must
leave at least that much time, with a margin, after a change of ``scan_en`` before the next clock
edge. During MBIST the
functional valids stay low.

MBIST through the TAP
---------------------

The TAP has a 4-bit instruction register, and MBIST runs March C- on all ten macros at 850 MHz.
patterns/mbist.svf is the sequence below, generated and checked by ``make tap-patterns``
(Bellbird-RLC TAP patterns). It assumes the TAP alone in the chain. TDO bits are compared where the
mask is set, and every mask below is full.

.. list-table::
   :header-rows: 1

   * - step
     - TAP operation
     - TDI (hex)
     - TDO expected (hex)
   * - 1
     - TRST for 4 ``tck``, 4 more with TMS high, then Run-Test/Idle
     -
     -
   * - 2
     - IR scan, IDCODE (0001)
     - 1
     - 1 (Capture-IR)
   * - 3
     - DR scan, 32 bits
     - 00000000
     - 00000001
   * - 4
     - IR scan, MBIST_STATUS (0011)
     - 3
     - 1
   * - 5
     - DR scan, 12 bits
     - 000
     - 000 (not done, not running, no fail)
   * - 6
     - IR scan, MBIST_CTRL (0010)
     - 2
     - 1
   * - 7
     - DR scan, 2 bits, start taken at Update-DR
     - 1
     - not compared
   * - 8
     - wait in Run-Test/Idle, 1,800 ``tck`` (36 us)
     -
     -
   * - 9
     - IR scan, MBIST_STATUS (0011)
     - 3
     - 1
   * - 10
     - DR scan, 12 bits
     - 000
     - 001 (done, not running, no fail)

The sequence takes 1,927 ``tck`` cycles, 38.5 us at 50 MHz. In MBIST_STATUS bit 0 is done, bit 1
running, and bits 2 to 11 the fail flags of ``u_bank0`` to ``u_bank3``, ``u_desc0``, ``u_desc1``,
``u_state_ram``, ``u_config_ram``, ``u_retx_ram`` and ``u_fifo_ram``. A read with bit 1 set means the
wait was too short. The expected IDCODE, 0x00000001, is the design's parameter, which the
specification leaves open.

In release-1.5 (commit 16d0859) the own check ``mbist-sim`` played patterns/idcode.svf and then
mbist.svf on the routed netlist, without delays, and passed with 140 TDO bits checked in 2,020
``tck`` cycles.

Scan chains
-----------

Every ``clk`` and ``ul_clk`` flip-flop is on one of 16 chains from ``scan_in[i]`` to
``scan_out[i]``, shifting on the rising edge while ``scan_en`` is high. The 85 flops and latches of
the TAP are on ``tck`` and on no chain. The chain files (``bellbird_chains.stil``,
``bellbird_chains.txt`` and ``bellbird_chains_summary.txt``) are traced from the handed-off
netlist, ``bellbird.v``, by ``make scan-chains`` (see Hand-off views).

.. list-table:: Chains, release-1.5 (commit 16d0859)
   :header-rows: 1

   * - chains
     - length
     - ``scan_out`` against ``scan_in``
     - lockup latches (after the cell at the position given, 0 next to ``scan_in``)
   * - 0 and 1
     - 854
     - not inverted
     - none
   * - 2 to 15
     - 853
     - inverted
     - chain 6: one after cell 745, and chain 10: one after cell 659, each between ``clk`` branches. Chain 15: one after cell 725, into ``ul_clk``, and one after cell 851, back to ``clk``.

The chains hold 13,650 flops, spread 0.12% in length, with 4 DLLx1 lockup latches. The 126
``ul_clk`` flops are cells 726 to 851 of chain 15, and every chain ends on a ``clk`` flop. In
release-1.5 (commit 16d0859) ``scan-sim`` shifted a flush and a pattern through all 16 chains on
the routed netlist and passed.

Capture patterns from an ATPG tool are not produced. The STIL file defines the chains and the scan
procedures for an ATPG tool (see Chain files).

Power
-----

The block takes its supply from bumps over its own core: 15 bumps of 16 um on a 50 um array
centred on the core, in 5 columns at x = 20.96, 70.96, 120.96, 170.96 and 220.96 um and 3 rows at
y = 26.68, 76.68 and 126.68 um. VDD and VSS alternate in a checkerboard, with VDD at the
south-west bump, so 8 bumps are VDD and 7 are VSS. Each pad lands on two or three M9 straps of its
net. The M9 straps run north-south and the M8 straps east-west, 1.8 um wide every 6.25 um.

The specification limits static IR drop to 3% of the supply per rail at 1.25 times the sustained
full-load power, which is 2.4% at the workload's own power.

.. list-table:: Power and IR drop, release-1.5 (commit 16d0859)
   :header-rows: 1

   * - figure
     - value
   * - power of the workload run, TT, func
     - 65.8 mW
   * - of which the macros, at the specification's full-load figures
     - 51.0 mW
   * - of which registers, clock tree, other logic
     - 6.7, 5.1 and 3.0 mW
   * - static drop, VDD and VSS, worst at ``u_status_fifo.u_fifo_ram.u_macro`` (195.8, 137.1 um)
     - 1.58% (11.1 mV) on VDD and 1.58% (11.1 mV) on VSS
   * - share of the 2.4% limit
     - 66% (VDD) and 66% (VSS)

The macros' views are typical only, so their power, and the drop that rests on it, are estimates.

Keep-outs
---------

* No SoC wire may cross the block below the Pad layer, because the block's timing was extracted
  with no foreign wire over it. The abstract blocks M1 to M7 over the whole outline. On M8 and M9 it
  holds the VDD and VSS pins alone, with no blockage, so the SoC must add its own routing blockage
  for signals over the outline on M8 and M9 and land only its supply grid there.
* The 15 bump sites over the block feed its mesh. An SoC bump plan that moves them needs the IR
  check run again.
* Pins are reached from outside the outline, on M4 at the west and east edges and on M5 at the
  north and south edges.
* The SoC's ``clk`` spine ends at the south-west corner pin.

Hand-off views
--------------

``make handoff`` writes every view into build/handoff from the routed database and reads each one
back with an open tool. A view that is missing or cannot be read fails the target. ``make signoff``
runs it after the sign-off run, with that run's parasitics, and nothing in build/handoff is
committed. The figures in this section come from ``make handoff`` and ``make pin-access`` on the
routed database of run release-1.5 (commit 16d0859), with that run's parasitics and report. The few
that were not measured again name their own run.

.. list-table:: Views, release-1.5 (commit 16d0859)
   :header-rows: 1

   * - file
     - contents
     - made by
     - read back by
   * - ``bellbird.gds``
     - the merged layout, with the ten macros as empty cells because the kit has no layout for them
     - the GDS merge of the route step (flow/gds_merge.py), copied
     - KLayout (scripts/readback_gds.py)
   * - ``bellbird.v``
     - the routed netlist without fill, tap and decap cells: 67,912 cells and the 10 macros
     - flow/netlist.tcl, copied
     - OpenROAD on the kit's SS views, with each SPEF and each SDC
   * - ``bellbird_physical.v``
     - the routed netlist with every cell and its VDD and VSS pins, which adds 493,349 fill and
       4,574 tap cells
     - flow/netlist.tcl with ``NETLIST_PHYSICAL``
     - OpenROAD on the kit's LEF cells
   * - ``bellbird.lef``
     - the abstract
     - flow/handoff.tcl, SS session
     - OpenROAD, with each timing view and the netlist's ports, and routed to in a small top
   * - ``bellbird_ss.lib``, ``bellbird_ff.lib``
     - timing views at SS and FF, timed on the SPEF of their corner
     - flow/handoff.tcl, one session a corner
     - OpenROAD, with the abstract
   * - ``bellbird_ss.spef``, ``bellbird_ff.spef``, ``bellbird_tt.spef``
     - parasitics of every routed net, as sign-off extracted and timed them
     - the sign-off command, copied from its run's parasitics folder
     - OpenROAD, with the netlist, and at SS timed against sign-off's slack
   * - ``bellbird_func.sdc``, ``bellbird_shift.sdc``, ``bellbird_capture.sdc``, ``bellbird_mbist.sdc``
     - the constraints of each mode as the layout reads them
     - flow/handoff_sdc.tcl, one session a mode
     - OpenROAD, with the netlist
   * - ``bellbird_chains.stil``, ``bellbird_chains.txt``, ``bellbird_chains_summary.txt``
     - the scan chains and the pins held in shift and capture
     - scripts/scan_chains.py, traced from ``bellbird.v``
     - the shift simulation (``make scan-sim``)
   * - ``idcode.svf``, ``mbist.svf``
     - the TAP and MBIST patterns (Bellbird-RLC TAP patterns)
     - scripts/tap_patterns.py, committed in patterns/ and copied
     - not read back as copies. ``make mbist-sim`` plays the committed files.

Abstract
~~~~~~~~

The abstract is a CLASS BLOCK macro, ``bellbird``, of the die's size. Its 474 signal pins are those
of Outline and pins, and ``clk``, ``ul_clk`` and ``tck`` are USE CLOCK. M1 to M7 are blocked over
the whole outline, pins included, so the SoC reaches each pin from outside the outline. VDD and VSS
are pins on every strap of the M8 and M9 mesh (see Power), so the SoC's grid can land on either
layer. The abstract holds nothing else on M8 and M9, and no blockage there either, which is why the
SoC must add its own (see Keep-outs).

The pins lie on the block's own M4 and M5 tracks, at a pitch of 0.048 um. The block must therefore
be placed at x and y offsets on which the SoC's tracks repeat, that is at multiples of 0.576 um, the
least common multiple of the M2 to M7 pitches.

``make pin-access``, one of ``make signoff``'s own checks, places the abstract at (57.6, 48.96) um in
a top of its own, puts a kit buffer outside every signal pin and routes the top on M2 to M7 in
OpenROAD (scripts/pin_access.tcl). It passes when the router leaves no violation and every pin's net
has metal on the pin. On the layout of release-1.5 (commit 16d0859) all 474 pins were reached with
no violation: 149 on the west edge and 216 on the east on M4, 40 on the south and 69 on the north
on M5. The route took under a minute on the layout of release-1.1 (commit e452b1f), and its time
was not measured again. With the block at (60, 40) um, off that grid, the check must fail, and it
does, because the router finds no access point for the pins (DRT-0073).

Timing views
~~~~~~~~~~~~

Each corner's view is written in a session of its own, because with several corners loaded a view
takes the slow clock-to-output at the fast corner too. The views are written from the functional SDC
without ``set_driving_cell``, which would otherwise count into every arc, and they are timed on the
SPEF as handed off, which is sign-off's own extraction. They leave out the exceptions that end on a
clock (the crossings' bounds and their hold false paths), so a view is tighter than the block, never
looser.

.. list-table:: Arcs of the timing views, release-1.5 (commit 16d0859)
   :header-rows: 1

   * - related pin
     - inputs with setup checks (all but the resets with hold checks too)
     - outputs with clock-to-output arcs
   * - ``clk``
     - 201 (ingress, grant, ``out_tready``, ``scan_in``, both resets)
     - 181 (``in_tready``, ``in_credit``, ``gnt_ready``, output, ``scan_out``)
   * - ``ul_clk``
     - 68 (status, both resets)
     - 1 (``st_tready``)
   * - ``tck``
     - 3 (``tdi``, ``tms``, ``trst_n``)
     - 1 (``tdo``)

``in_tkeep`` has no arc because the design never reads it. ``scan_en`` and ``test_mode`` have none
because the functional mode holds them by case analysis.

Parasitics
~~~~~~~~~~

The three SPEF files are sign-off's own extraction of the routed DEF, copied from the parasitics
folder of a sign-off run on the layout. Sign-off extracts with OpenROAD's extractor, the kit's RC
rules and via resistances, and grounds couplings under 0.1 fF. ``make signoff`` takes the files from
its own run. ``make handoff`` on its own runs the sign-off command's parasitics and slack checks for
them, which took about 18 minutes at 4 cores on the layout of release-1.1 (commit e452b1f), nearly
all of it spent timing every mode and corner. That time was not measured again. The kit has one RC
model, so the three files hold the same values. On the layout of release-1.5 (commit 16d0859) they
total 94.6 pF, the figure of sign-off's report, and they equal sign-off's files net for net.

Up to release-1.1 the files came from the router's own extractor, which is not the one sign-off
runs. On the layout of release-1.1 (commit e452b1f) it gave 113.2 pF against sign-off's 103.3 pF,
with the median net 15% higher, so the timing views were slower than sign-off's timing of the
block.

Constraints
~~~~~~~~~~~

Each mode's SDC is written as the layout reads it. It holds the clocks, the port budgets against the
mean arrival of the routed tree (resolved to a reference register's clock pin), the drivers, loads,
derates and exceptions, and the case analysis below. The clocks are those of Clocks, with ``clk``
and ``ul_clk`` at 10 ns in shift.

.. list-table::
   :header-rows: 1

   * - mode
     - held by case analysis
   * - func
     - ``scan_en`` 0, ``test_mode`` 0, FIFO written on ``ul_clk``
   * - shift
     - ``scan_en`` 1, ``test_mode`` 1, FIFO written on ``ul_clk``
   * - capture
     - ``scan_en`` 0, ``test_mode`` 1, ``rst_n`` 1, ``ul_rst_n`` 1, FIFO written on ``ul_clk``
   * - mbist
     - ``scan_en`` 0, ``test_mode`` 0, FIFO written on ``clk``

The FIFO's write clock is selected by holding the other clock's gate in the clock switch closed.

Chain files
~~~~~~~~~~~

The chain files are traced from ``bellbird.v``, and each names that netlist with its SHA-256 in its
first line. They describe the chains of Scan chains.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``bellbird_chains.stil``
     - ``Signals``, ``SignalGroups``, the shift waveform table (10 ns), ``ScanStructures`` with each
       chain's length, ports, inversion, clocks, lockup latches and cells, and the ``load_unload``
       and ``capture`` procedures with the pins they hold
   * - ``bellbird_chains.txt``
     - one row a cell (chain, position, inversion, clock, master, instance), then one row a lockup
       latch
   * - ``bellbird_chains_summary.txt``
     - one row a chain (ports, length, inversion, clocks, lockup latches), then one row a mode

The procedures hold the pins of Test pins by mode for shift and capture. The TAP is not scanned and
stays in reset throughout. The chain script refuses to write the files when constraints/shift.sdc
or capture.sdc hold ``scan_en`` or ``test_mode`` at other values.

``make scan-sim`` simulates ``bellbird.v`` with these files themselves. It checks that the STIL
names the netlist's SHA-256, takes the chains, their ports, the shift period and the shift pins from
the STIL, and checks that the summary and the cell table agree with it. It then shifts a flush and a
pseudo-random pattern through all 16 chains (1,980 cycles in release-1.5, commit 16d0859). The
capture pins are read and checked against the summary but not simulated.

Capture patterns from an ATPG tool are not produced here. The STIL defines the chains and the scan
procedures for one. Its ``capture`` procedure holds the pins only, and the at-speed launch and
capture clocking (``clk`` at 1.176 ns, ``ul_clk`` at 2.034 ns) is left to the ATPG tool's own
procedures.

Read-back
~~~~~~~~~

Every view but the patterns is read back inside ``make handoff`` by an open tool. Its log is kept in
build/readback only when the read-back passes.

.. list-table::
   :header-rows: 1

   * - view
     - read back
     - what must hold
   * - abstract and timing view, at SS and at FF
     - OpenROAD reads the kit's technology LEF, the abstract and the view, and links a top that
       holds the block as one instance with every port of ``bellbird.v``
     - no warning. Every netlist port is a pin on one edge and a port of the view, with the same
       direction. VDD and VSS lie on M8 and M9, and blockages on M1 to M7 alone. Input checks and
       output arcs are related to each of ``clk``, ``ul_clk`` and ``tck``.
   * - logic netlist with each SPEF
     - OpenROAD links ``bellbird.v`` to the kit's SS views and reads the SPEF
     - no warning but the kit's STA-1212 (the full adder's arcs from its own output, which the timer
       drops), no fill or tap cell, and every net with a load annotated. The 65 drivers without
       parasitics drive nets with no load, such as unused adder outputs and ``in_tkeep``.
   * - timing agreement, func mode at SS
     - OpenROAD times ``bellbird.v`` with ``bellbird_ss.spef``, ``bellbird_func.sdc`` (with its
       derates), the kit's SS cells and the macros' views, on-chip variation, recovery and gating
       checks on
     - the worst setup slack within 2 ps of ``setup_slack_func_SS_ns`` in the report.json of the
       sign-off run whose parasitics were handed off, and that report names the routed DEF's
       SHA-256. On the layout of release-1.5 (commit 16d0859), 71.6 ps against 71.6 ps.
   * - logic netlist with each SDC
     - OpenROAD links ``bellbird.v`` and reads the SDC
     - no warning but STA-1212, and ``clk``, ``ul_clk`` and ``tck`` defined
   * - physical netlist
     - OpenROAD links ``bellbird_physical.v`` to the kit's LEF cells
     - fill and tap cells present, and every supply pin of the cells connected
   * - GDS
     - KLayout
     - one top cell, ``bellbird``, spanning the abstract's outline, with shapes on M1 to M9 and a
       label for every port and for VDD and VSS. No cell is empty but the macros.

``make handoff-readback-fails`` shows each read-back failing on a bad view. The cases are an abstract
cut off inside a pin (tests/cases/bellbird_truncated.lef), the abstract without its M8 straps
(tests/cases/abstract_no_m8.sed), a timing view whose TAP arcs name ``clk``
(tests/cases/timing_view_no_tck.sed), a SPEF cut off inside a net (tests/cases/spef_cut.sed), a SPEF
that names a net the netlist lacks, which raises a warning that is not allowed
(tests/cases/spef_stray_net.sed), a SPEF with every capacitance 10% higher, which moved the slack
by 5.0 ps on the layout of release-1.5 (tests/cases/spef_heavier.awk), a sign-off report of another
layout, one without the slack figure and a missing one (tests/cases/report_*.sed), an SDC that
names a pin the netlist lacks (tests/cases/unmatched.sdc) and a missing GDS. The target needs the
views of a routed database, so ``make signoff`` runs it among its own checks and ``make ci`` does
not.

Not checked
~~~~~~~~~~~

* The SDCs' reference registers are chosen from clock arrivals before extraction.
* The read-back times the views in one mode and corner, func at SS for setup. Hold, the other modes
  and corners, and the timing views (Liberty) against sign-off are not compared. Registers behind a
  clock gate whose enable is held at 1 are untimed in the read-back's timer, while sign-off times
  them.
* Pin access is routed from a top that holds only the block and its buffers, so a crowded SoC
  around it is not tried.
* The copies of the patterns in build/handoff are not read back.

Open items
----------

* The block is signed off by release-1.5 (commit 16d0859): SIGNOFF PASS with 28 checks. Its mutant
  check caught 28 of 30 (the bar is 26 of 30) and 18 of 20 in control (the bar is 14), and the
  testbench notes give the survivors and their reasons (section Mutants).
* The block keeps no t-PollRetransmit timer (interface specification, section Poll bit). A lone
  polled PDU that is lost with no status report after it is therefore never sent again, and its
  blocks stay stored, with their credits, until a status PDU or a re-establishment of the bearer.
* The utilization at the floorplan is 55.45% in release-1.5 (55.84% in release-1.4), against the
  specification's 54%. Three attempts to recover area (two builders, synthesis at high effort,
  smaller output-rate buffers) brought it from 57.3% on the same count at release-1.1 to 55.1% at
  release-1.2, and 54% was not reached (Area recovery). Release 1.5 has 13,735 registers after
  synthesis (13,687 in release 1.4).
* Capture patterns from an ATPG tool are not produced. The flow stitches the synchronizers' first
  stages into the chains (``u_mbist.u_start_sync.stage_q[0]`` at cell 560 of chain 9 in release-1.5,
  for example), which the interface specification leaves off, so ATPG will have to mask them in
  capture.
* ``scan_en`` and ``test_mode`` are timed in no mode, and the settling times above were measured
  once, outside sign-off, on the layout of signoff-16.
* The IDCODE value is a placeholder until the specification fixes it.
* The SRAM views are typical only. Macro paths carry a 10% derate, and macro power and IR drop are
  estimates.
* The netlist simulations (scan shift, MBIST, reset from unknown state) run without cell delays.
* The DRC deck ran on 80 of the die's 400 windows, and 70,734 markers in 17 rules that stock blocks
  break too are not judged. ASAP7 has no LVS deck, so LVS traced metal and vias to the cells' pins.
