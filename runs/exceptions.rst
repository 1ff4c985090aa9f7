Timing exceptions of the routed design
======================================

One exception takes functional paths out of timing. The case analysis on the MBIST-running
register (``u_mbist.mbist_active_q``, its QN pin held at the mode's value in func, capture and
MBIST) stops every path that this register launches, so its at-speed paths inside ``clk`` are timed
only in shift, at 10 ns. They end on 52 pins: the MBIST controller's sequencers, command and result
registers, the FIFO clock switch's control and the TAP's synchronizer for the running bit. Timed
without the case analysis on the layout of signoff-16 they meet at 850 MHz (+404.0 ps of setup
slack at SS, +57.4 ps of hold slack at FF), so no failure hides in that run. A later layout can
break them without any check seeing it. No proof or testbench assertion covers them at speed.

Every other exception covers synchronizer inputs, selects that stay static in the mode, scan paths
or pins that the tester holds. Figures are from run signoff-16 on commit b05d4a3.

After this record
-----------------

The case analysis on the MBIST-running register was then removed (commit 5d0d444), so its paths are
timed in every mode; the crossings check passed without it in run trial-ce304 and in release-1.0.
In release-1.0 (commit 97dc2e9) sign-off counts 20 exceptions and 9,696 excepted endpoints of
123,678 timed, against 21 and 12,496 of 107,648 here: the same eight bounds and eight hold cuts and
four case-analysis statements, on a larger netlist. The per-statement counts below were not taken
again on the release layout.

What was run
------------

The sign-off's timing checks of signoff-16 count the exceptions as follows::

    PASS  exceptions   3 of 3 items passed, 2777 s
        reasons: 0 of 21 exceptions have no reason (a comment of three words or more right above or after it, or -comment)
        paths: 0 of 21 exceptions match no path in any mode
    figures: timed_endpoints=1.0765e+05 exceptions=21 excepted_endpoints=12496

The 21 exceptions are the SDC's 8 ``set_max_delay`` bounds, their 8 ``set_false_path -hold`` cuts
and 5 ``set_case_analysis`` statements. The SDC has no multicycle path, disabled arc, clock group
or full false path. The 107,648 timed endpoints are the distinct endpoints of each mode at SS,
added over the modes (26,916 in func, 26,911 in shift, 26,905 in capture, 26,916 in MBIST). The
12,496 excepted endpoints add, over the modes, the endpoints that each bound and each hold cut
match by their ``-from`` and ``-to``. A bound and its hold cut therefore count each endpoint twice,
and an endpoint under two bounds (a reset synchronizer of the other clock, for example) counts
under both. Case analysis does not enter that figure.

We read the same layout back in OpenROAD's timer, one session per mode at SS: the kit's Liberty
at SS, the routed DEF of the run (build/flow/final.def, SHA-256 945290f3), the SPEF that the
sign-off extracted (its parasitics/SS.spef) and the mode's SDC. The four mode files carry the
hashes recorded in the run's report. constraints/bellbird.sdc has no hash there, but the report
names its statements by line, and the lines match. For each bound we listed the endpoints of
``find_timing_paths`` with the bound's ``-from`` and ``-to``. Each case analysis was then lifted
alone, and the paths through its pin were listed and timed. The endpoint counts equal the
sign-off's, statement by statement, in every mode, and so do the timed endpoints of each mode. A second session at FF repeated the two lifts
that matter for timing. The sessions took 11 to 15 minutes each, four at a time on one thread each.
Their script is not committed.

The sessions read the sequential Liberty with the same single change that the sign-off makes to
its copy: the condition ``(ENA) + (!ENA * SE)`` comes off the clock gates' CLK to GCLK fall arc.
With the condition left in, the timer drops the clock behind every gate whose enable it finds
constant, and shift loses 9,070 SI and 6,027 D endpoints.

Bounds and hold cuts
--------------------

Each row is one ``set_max_delay -ignore_clock_latency`` and the ``set_false_path -hold`` with the
same ``-from`` and ``-to`` (constraints/bellbird.sdc, sections RESETS and CROSSINGS). The
clock-to-clock pairs apply outside shift only. The endpoints are those of the bound in each mode,
in the order func, shift, capture, MBIST; the hold cut covers the same ones. Only the three reset
bounds act inside one clock, since each reset's port delay counts from its own clock, and for
them the last column names the proof. The other five join clocks that are asynchronous to each
other.

.. list-table::
   :header-rows: 1

   * - exception
     - endpoints
     - written reason
     - why no functional path is lost
     - stands on
   * - from ``rst_n``, one ``clk`` period
     - 9, 5,669, 0, 9
     - the reset is asynchronous at its pin and enters through a two-stage synchronizer
     - In func and MBIST the endpoints are both stages of the core, FIFO read-side and FIFO write-side reset synchronizers and the A2 pins of their bypass cells, which ``test_mode`` low blocks. In shift the bypass carries the pin to the reset logic of 5,538 ``clk`` and 124 ``ul_clk`` flops, 6 clock-gate enables and ``st_tready``. With ``scan_en`` high those flops load SI and the gates are forced open, so nothing of it is captured. In capture the pin is held.
     - proof: the endpoint list, together with the specification's asynchronous reset pin; the sign-off's crossings check finds every func crossing from the pin to be a two-stage reset synchronizer
   * - from ``ul_rst_n``, one ``ul_clk`` period
     - 6, 160, 0, 6
     - as for ``rst_n``, on ``ul_clk``
     - The pin is ANDed with ``rst_n`` ahead of the FIFO's two reset synchronizers. In func and MBIST the endpoints are their four stages and two bypass pins. In shift they are the reset logic of 124 ``ul_clk`` and 35 ``clk`` flops and ``st_tready``, none captured with ``scan_en`` high.
     - proof, as for ``rst_n``
   * - from ``trst_n``, one ``tck`` period
     - 3, 16, 16, 3
     - as for ``rst_n``, on ``tck`` as TRST
     - In func and MBIST the endpoints are the RESETN pins of the TAP's asynchronous reset synchronizer and its bypass pin. With ``test_mode`` high the pin reaches the 14 RESETN and 2 SETN pins of the TAP's flops directly, and the tester holds it low throughout scan. The TAP's own recovery from its synchronizer is timed (19.21 ns at SS in func).
     - proof: TRST is asynchronous by IEEE 1149.1, released through two ``tck`` stages
   * - ``clk`` to ``ul_clk``, one ``clk`` period
     - 83, none, 81, 12
     - the FIFO's Gray pointers and the coupled resets cross through synchronizers
     - Func: the first stages of the 7 read-pointer synchronizers and of the switch's ``allow0`` and the open-state synchronizers, ``rst_n`` into the write-side reset synchronizer (2), the scan path from ``scan_lockup_15_2`` into ``u_status_fifo.wdata_q[41]/SI``, and the FIFO macro's 71 write pins from the ``en`` bit of the last MBIST command stage. That bit selects the command at the macro and stays low from the first cycle after a core reset until MBIST starts, so the 71 paths are static. Capture has the same less the reset pair. In MBIST the macro writes on ``clk`` and the 71 are timed as ``clk`` paths.
     - between clocks
   * - ``ul_clk`` to ``clk``, one ``clk`` period
     - 11, none, 9, 82
     - as above, the write pointer and uplink reset state into ``clk``
     - Func: the first stages of the 7 write-pointer synchronizers and of the switch's return synchronizer, ``ul_rst_n`` into the read-side reset synchronizer (2) and the scan path from ``scan_lockup_15_3`` into ``allow0_q/SI``. In MBIST the FIFO's 71 write registers reach the macro's write pins, which then write on ``clk``. The command's ``en`` holds them deselected while MBIST runs. When it falls at the end, the FIFO has long been closed (its ready falls a few ``ul_clk`` cycles after the start and stays low until the next core reset), so they hold still.
     - between clocks
   * - ``ul_clk`` to ``tck``, one ``ul_clk`` period
     - 1, 1, 1, 1
     - diagnostic flags of the status stream reach the TAP through synchronizers
     - ``STATUS_FRAMING`` (``u_status_in.framing_q``) into its synchronizer. The flag is sticky.
     - between clocks
   * - ``tck`` to ``clk``, one ``clk`` period
     - 2, 0, 0, 2
     - MBIST start from the TAP goes through a synchronizer
     - The start request and the enable into their synchronizers in ``u_mbist``. The request is held until acknowledged. With ``test_mode`` high the TAP holds both inactive, so no path exists.
     - between clocks
   * - ``clk`` to ``tck``, one ``clk`` period
     - 16, 17, 16, 16
     - MBIST done and fail flags are static while the TAP reads them
     - Done, the acknowledge, the ten fail flags and the four diagnostic flags of ``clk``, each into a synchronizer. Done and the fail flags change only when MBIST ends or restarts. The diagnostic flags are sticky. Shift adds the running bit, which the case analysis holds elsewhere.
     - between clocks

The sum over the rows, both statements counted, is 2 x 6,248 = 12,496.

Case analysis
-------------

The case analysis in constraints/bellbird.sdc (section MODE, and the resets in capture) is not
counted by the sign-off. The endpoints below are those of the paths through the statement's pin
when it alone is lifted.

.. list-table::
   :header-rows: 1

   * - statement
     - modes
     - endpoints
     - written reason
     - why no functional path is lost
   * - ``scan_en`` at 0, or 1 in shift
     - all four
     - 13,068 SE pins (12,537 scan flops, 531 clock gates)
     - selects the chains in shift alone
     - The pin is low in operation and changes only between shift and capture, at times the tester sets. It reaches its last SE pin 1.97 ns after a change at SS (0.91 ns at FF), so the tester must let it settle that long before the next clock edge. Timed in no mode.
   * - ``test_mode`` at 0, or 1 in shift and capture
     - all four
     - 5,681 (5,658 D pins through the reset bypasses, 6 clock-gate enables, both gates of the FIFO clock switch, 14 resets of TAP flops, ``st_tready``)
     - holds the TAP's controls and the FIFO clock switch during scan
     - Static for a whole test session, and changed only while the three resets are held, because the bypass cells have no consensus term. Latest arrival 1.32 ns at SS.
   * - ``u_mbist.mbist_active_q`` QN at the mode's value
     - func, capture, MBIST
     - 52 (table below)
     - selects the macros' test inputs and the FIFO's write clock
     - **Functional paths are lost.** The register reaches the macros only through registered command stages and the switch's ``allow0_q``, so the statement holds no select at a macro. It removes only the register's own transitions at MBIST start, abort and end, which are single-cycle paths at 850 MHz.
   * - the clock gate of the unselected clock in the FIFO clock switch, GCLK at 0
     - all four (``ul_clk`` selected, ``clk`` in MBIST)
     - the FIFO macro's 71 write pins lose their capture by the other clock
     - one clock reaches the macro
     - The switch opens one gate at a time through a handshake. Its request is the MBIST-running flag, low outside MBIST, and the FIFO's March starts only on the switch's done flag. In shift and capture ``test_mode`` closes the ``clk`` gate as well.
   * - ``rst_n`` and ``ul_rst_n`` at 1 in capture
     - capture
     - 5,673 through the bypasses, the logic that the two resets reach in shift
     - the tester holds the resets deasserted through launch and capture, and their paths are timed in shift
     - Held pins carry no at-speed path. The ATPG set-up must constrain both pins to 1 in capture.

Paths that the MBIST-running case analysis hides, timed with it lifted (slack in ps, worst
endpoint of each group):

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - D pins in ``clk``: in ``u_mbist`` row (16), fail (10), element (6), drain (4), busy, finished, second and command (2 each), done, lock and the register itself; in the FIFO clock switch ``allow0_q``, ``clk1_on_q`` and ``settled_q``
     - 50
     - +404.0
     - +766.3
     - +135.2
     - +57.4
   * - the scan path into ``u_mbist.fail_q[7]/SI``, which shift times as well
     - 1
     - +979.5
     - +1,065.5
     - +69.4
     - +24.1
   * - the running bit into its ``tck`` synchronizer, under the ``clk`` to ``tck`` bound
     - 1
     - +988.7
     - +1,089.4
     - cut
     - cut

The slack is large because these paths are short, not because anything bounds them. A proof that a
late capture is harmless would rest on each endpoint re-reading a level every cycle, and the
``start`` and ``abort`` terms make that less than obvious. Removing the statement, so that func and
MBIST time the paths, is the simpler course. This record changes no SDC.

What was not checked
--------------------

* The TT corner, and the lifts other than ``scan_en`` and the MBIST-running register at FF.
* The FIFO macro's own crossing from its write port to its read port. Its view has no arc between
  the two clocks. The read side sees a word's pointer at least one ``clk`` period after the
  ``ul_clk`` edge that writes the word, and no read-after-write time of the macro was checked
  against that.
* Gray coding of the pointers, and the stability of the flags that cross. The sign-off's crossings
  check is structural and leaves both to the bench.
* The static crossings into the FIFO macro. Their reasons are listed in the sign-off configuration,
  which does not verify them, and no testbench assertion checks that the command's ``en`` stays low
  outside MBIST.
* The change-over at MBIST start and end, when the FIFO's write-port select can change while the
  macro still writes on ``ul_clk``. A word written wrongly then is harmless, since the core reset that
  must follow MBIST empties the FIFO, but this is reasoning only.
* Capture across ``clk`` and ``ul_clk`` in ATPG patterns, which do not exist.
