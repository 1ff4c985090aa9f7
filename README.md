# Bellbird-RLC

Bellbird-RLC is the transmit side of 5G NR RLC acknowledged mode for one cell group of 256 bearers, one of four slices in a baseband SoC. It stores SDU payload from a 128-bit AXI4-Stream in 16 KiB of staging, cuts RLC AMD PDUs from it on every MAC grant (retransmissions first, segments cut to the grant), and holds every byte until a status PDU from the peer acknowledges it. Status PDUs arrive on the uplink clock. The block is one flat level, `bellbird`, on ASAP7 at 850 MHz, with full scan, an IEEE 1149.1 TAP and at-speed MBIST on its ten SRAM macros.

![Routed layout](doc/img/routed.png)

The picture is the routed design of release run release-1.5 (commit 16d0859; the supply mesh left out): the four payload banks in two back-to-back pairs on the south edge with the builders between them, the descriptor, retransmission and configuration RAMs on the north edge, and the state RAM in the east.

**Status: signed off.** Release run release-1.5 (`make signoff` from a clean checkout of commit 16d0859, with the hand-off views; runs/release-1.5.rst) ends SIGNOFF PASS: 28 checks pass in every mode and corner, all three goals pass (the sustained output rate of the testbench's workload is 958 beats per 1,000 cycles against 950), the mutant bars are met (28 of 30, 18 of 20 in control), and every project check passes. `signoff run --release` on the same checkout and build ends SIGNOFF PASS as well (29 checks, the record of figures included). Release 1.5 is a new layout in the outline of release 1.4 (commit a4cd82a, runs/release-1.4.rst) with one pin added, `in_credit`, and mends three faults seen at the ports of release 1.4: the ingress hands the sender a credit for every free block, so an SDU never waits for blocks, where release 1.4's bounded wait lost SDUs that a late acknowledgement would have let in and still deadlocked while status PDUs kept coming; a NACK flag lost when a malformed STATUS PDU was aborted after a grant moved an entry into one of its pieces; and an uplink reset that did not drop a STATUS PDU waiting for a grant. The SoC's sender must keep the credit rule (interface specification, Block credit; doc/integration.rst). The specification's 54% utilization at the floorplan is still not reached (55.45%, runs/area-recovery.rst).

## Targets and results

Figures from release run release-1.5 (commit 16d0859) unless the run column says otherwise. Figures that touch the SRAMs rest on their typical-only views and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 850 MHz (1.176 ns) | setup WNS +71.6 ps in func, capture and MBIST at SS (+3093.8 ps in shift); hold WNS +8.8 ps at FF, every mode | release-1.5 |
| grant to first output beat | at most 12 cycles | 12 in every bench run | release-1.5 |
| sustained output | at least 950 beats per 1,000 cycles on the testbench's workload (24 bearers, SDUs of 40 to 1,500 bytes, grants of 1,000 to 9,000 bytes over one to four bearers; interface specification, Output, for other traffic) | 958 (ingress bound of the run 982) | `test=workload`, release-1.5 |
| insertion delay, skew | 350 ps, 80 ps | 346.9 ps and 34.8 ps at SS, 224.6 and 24.0 ps at FF | own clock report, release-1.5 |
| port registers | within 25 ps of the mean arrival | within 17.1 ps at SS and FF | own clock report, release-1.5 |
| SLVT share | at most 25% of cells | 1.5% (10.7% LVT) | own layout check, release-1.5 |
| static IR drop | 2.4% at the workload's power | 1.58% (65.8 mW at TT) | release-1.5 |
| outline | the outline of the RTL freeze (die 37,101 um2) | core 237.60 x 149.04 um, die 241.92 x 153.36 um (37,100.85 um2); outline and pins equal to release 1.4's abstract but the new `in_credit` | release-1.5, `make release-compare` |
| utilization at the floorplan | 54% | 55.45% (55.84% at release-1.4, 57.3% at release-1.1); 58.1% routed | own layout check, release-1.5 |
| scan chains | 16, within 1% | 853 to 854 flip-flops (0.12%), 4 lockup latches | own chain check, release-1.5 |
| DRC, LVS | no class of error beyond a stock block's | 0 violations; LVS clean | release-1.5 |
| coverage | 90% of lines and branches | 97.1% of lines, 96.0% of branches | release-1.5 |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | release-1.5 |

The restructuring for the output rate (runs/output-rate.rst) brought synthesis from 56,606 cells (12,622 registers) at the RTL freeze to 62,845 cells (14,475 registers) in the same outline. Release 1.2 brought it back to 56,855 cells (13,662 registers) with two builders (runs/sizing.rst, runs/area-recovery.rst), release 1.3 has 56,564 cells and the same registers, release 1.4 has 60,012 cells and 13,687 registers, and release 1.5 has 57,519 cells and 13,735 registers.

## RTL freeze

The RTL was frozen at commit 703867f. With that netlist, 54% utilization (cells, taps and macros over the core) gave a core of 237.60 x 149.04 um and a die of 241.92 x 153.36 um, which the limits now hold as a goal. The changes since, for the output-rate goal that sign-off run signoff-16 missed and then for area, kept that outline (runs/output-rate.rst, runs/area-recovery.rst).

## Building

The flow needs the tools installed on the build machine: the synthesis, layout, simulation and equivalence tools that tools/README.rst names with their versions and steps, the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`), OpenROAD and KLayout for pictures and the GDS, Verilator, the `signoff` command (the project's sign-off, which judges every result), and `rumur` for the protocol models (`apt-get install rumur`). `build/` may be a link to a scratch folder; everything in it is rebuilt by make.

| command | what it does |
|---|---|
| `make ci` | the test command (CI runs its steps through .ci/run): the bench, mutants and coverage under sign-off, the flow through placement with its checks, equivalence of the placed netlist with the RTL, the early sign-off, the floorplan and scan check, and the checks seen failing on bad inputs |
| `make bench` | the testbench runs under sign-off |
| `make sim TEST=retx SEED=1` | one bench run in the four-state simulator |
| `make rates` | the workload, small and backpressure runs in the simulator with the stall accounting (where each window cycle goes) |
| `make rate-sweep` | the output rate and the idle cycles at grants, bearer changes and PDUs for stored SDUs of one size under grants of one size (interface specification, Output) |
| `make mbist-faults` | the twenty MBIST fault cases on the RTL: a stuck-at and a transition fault in each macro, each setting its own flag alone |
| `make model` | the protocol models (outside CI) |
| `make synth-units`, `make area-classes` | synthesis again with each unit kept whole, for a table of cells, area, registers and clock gates per unit, and the cell area at the floorplan by class (runs/area-recovery.rst) |
| `make place`, `make clock`, `make route` | synthesis through placement, the clock tree, and routing to the GDS and the routed netlist |
| `make handoff` | the hand-off views in build/handoff, each read back by an open tool (see Hand-off), with the SPEF of a sign-off run of the parasitics and slack checks (about 18 minutes at 4 cores) |
| `make signoff` | everything from the sources, the sign-off command with `--record`, then the hand-off views from that run's parasitics and the project's own checks |
| `make release-compare` | the abstract's outline and pins against those of release 1.4, which the SoC uses, but the pins this release adds (`in_credit`), and the timing views' port arcs with their largest shifts; the base views are rebuilt from commit a4cd82a in a worktree unless `RELEASE_BASE` names their folder |

The project's own checks in `make signoff`, for what the sign-off command does not measure:

| check | target |
|---|---|
| `clock-report-final` | insertion at most 350 ps, skew at most 80 ps, port registers within 25 ps, at SS and FF on extracted wires |
| `check-layout` | the frozen outline and the utilization in it, pin sides, macro placement, routing layers, chains balanced within 1% with lockup latches, SLVT share at most 25% |
| `scan-chains`, `scan-sim` | chain files traced from the handed-off netlist, then a flush and a pattern through every chain in shift, driven from those files |
| `mbist-sim` | the committed TAP patterns start MBIST and read its status on the routed netlist |
| `mbist-fault-netlist` | the same patterns on the routed netlist with bit 0 of row 0 of `u_fifo_ram` unable to fall must read MBIST_STATUS as 801, done and the FIFO's flag alone |
| `reset-x` | a four-state run from unknown state: no control output unknown after reset |
| `handoff`, `handoff-readback-fails` | the hand-off views read back, and the read-back stopping on each bad view of tests/cases |
| `pin-access` | a top with the block from the abstract at (57.6, 48.96) um routes a buffer to every signal pin with no violation, and at (60, 40) um, off the tracks' grid, it must fail |

## Hand-off

`make handoff` writes the views for chip integration and for the test group into build/handoff from the routed database and from sign-off's own extraction of it. It reads every one of them back with an open tool before it passes. None of them is committed, except the TAP and MBIST patterns, which are committed in patterns/ with their generator and copied.

| file | contents | read back by |
|---|---|---|
| bellbird.gds | the merged layout, the macros as empty cells | KLayout |
| bellbird.v | the routed netlist without fill and tap cells | OpenROAD, with each SPEF and each SDC |
| bellbird_physical.v | the routed netlist with fill and tap cells and supply pins | OpenROAD, on the kit's LEF cells |
| bellbird.lef | the abstract, with pins on the edges, blockages on M1 to M7, and VDD and VSS on the M8 and M9 mesh | OpenROAD, with each timing view, and routed to in a small top (`make pin-access`) |
| bellbird_ss.lib, bellbird_ff.lib | timing views at SS and FF, timed on the SPEF below, port arcs related to clk, ul_clk and tck | OpenROAD, with the abstract |
| bellbird_ss.spef, bellbird_ff.spef, bellbird_tt.spef | sign-off's own extraction at its three corners, copied from the sign-off run's parasitics folder | OpenROAD, with the netlist, and at SS timed with the func SDC to within 2 ps of the sign-off run's worst setup slack |
| bellbird_func.sdc, bellbird_shift.sdc, bellbird_capture.sdc, bellbird_mbist.sdc | the constraints of each mode as the layout reads them | OpenROAD, with the netlist |
| bellbird_chains.stil, bellbird_chains.txt, bellbird_chains_summary.txt | the 16 scan chains and the pins held in shift and capture | the scan shift simulation |
| idcode.svf, mbist.svf | the TAP and MBIST patterns | not as copies (the MBIST simulation plays patterns/) |

`make handoff-readback-fails` shows that the read-back stops on eleven bad views (tests/cases), among them a SPEF with 10% more capacitance, which misses sign-off's slack. It needs the views of a routed database, so `make signoff` runs it and CI does not. A read-back fails on any tool warning that its script does not allow with a reason. Capture patterns from an ATPG tool are not produced. The chain files define the chains and the scan modes for one. doc/integration.rst describes each view.

## Documents

- doc/plan.rst: the plan, with floorplan, clocking, power grid and test.
- doc/interface.rst: the ports and registers, in enough detail to verify from.
- doc/integration.rst: the integration notes for the SoC, with pins, clocks, resets, constraints and the hand-off views.
- doc/design_review.rst: the review's findings and the runs that cover them.
- doc/protocol_models.rst: the model-checked ARQ rules.
- tests/README.rst: the testbench runs, coverage, and the scan, TAP and reset checks.
- patterns/README.rst: the TAP and MBIST patterns for the test group.
- runs/: the table of runs and a record of each run that decided something.

## Open

- Utilization at the floorplan is 55.45%, not the specification's 54%, after three attempts (two builders, synthesis for area, the output-rate buffers). Another 512 um2 of cells would be needed at release 1.5. Its cells at the floorplan take 9,787 um2: 4,976 um2 of scan flip-flops, 3,555 um2 of control logic, 567 um2 of payload logic and 689 um2 of clock gates, inverters and the rest (`make area-classes`). The largest register groups are the packer's 32-way bearer cache, the output stage's beat, skid and output registers, and the per-bearer and per-piece bit maps, which the rate or the specification's rules need (runs/area-recovery.rst).
- The clock tree's insertion at SS is 346.9 ps, 3.1 ps inside the specification's 350 ps (16.9 ps more than at release 1.4 with the same trunk and settings), so the next layout change should look at the tree first (runs/release-1.5.rst).
- The block keeps no t-PollRetransmit timer (interface specification, Poll bit). A lone polled PDU that is lost with no status report after it is never sent again, and its blocks stay stored, with their credits, until a status PDU or a re-establishment of the bearer. The SoC's sender needs its own timer for an SDU that waits for credits (interface specification, Block credit).
- Credits are lost until the next core reset when the sender frames a packet so that the block takes the next SDU header as payload. The block cannot see such a header, and no register gives the count back. A sender that breaks the credit rule can hold more credits than free blocks until the next core reset, and its SDUs sent with their credits can then wait for blocks (interface specification, Block credit).
- No directed case reaches a NACK dropped on a full retransmission list after a grant moved an entry into its piece. The parser now takes a list entry before it tests a flag, so that path clears no flag, but only reading of the RTL shows it.
- The testbench's monitor does not allow the empty beat after a PDU when a later bearer of the grant is changed before the grant reads it, which the interface specification (Output) allows. No run reaches that case (tests/README.rst).
- Mutants 1 and 6 of the draw survive, which the bar of 26 of 30 allows: both move only timing that the specification leaves free (a final state operation one state later, one bit of the release engine's compare against the scheduler's holds). Control mutant 109 survives too: it changes a register only where both designs hold the same value when it is read. Control mutant 101 survives the check and was proved equivalent by a k-induction of the parser alone outside the tree (tests/README.rst, Mutants).
- The testbench's other known gaps are listed in tests/README.rst (Not covered), among them a rule break by a sender that spends only the credits it holds, and the recount after a rule break, which has not been seen to fail. The exact credit count is checked only when the block is quiet, and the upper bound not while an event waits behind a grant (tests/README.rst, Sender and block credits).
- Not run: timing with cell delays in the netlist simulations (scan shift and MBIST are checked for function; their timing is the sign-off's static timing), capture patterns from an ATPG tool, and the IDCODE value, which the specification leaves to a parameter.
