# Bellbird-RLC

Bellbird-RLC is the transmit side of 5G NR RLC acknowledged mode for one cell group of 256 bearers, one of four slices in a baseband SoC. It stores SDU payload from a 128-bit AXI4-Stream in 16 KiB of staging, cuts RLC AMD PDUs from it on every MAC grant (retransmissions first, segments cut to the grant), and holds every byte until a status PDU from the peer acknowledges it. Status PDUs arrive on the uplink clock. The block is one flat level, `bellbird`, on ASAP7 at 850 MHz, with full scan, an IEEE 1149.1 TAP and at-speed MBIST on its ten SRAM macros.

![Routed layout](doc/img/routed.png)

The picture is the routed design of run signoff-16 (the supply mesh left out): the four payload banks in two back-to-back pairs on the south edge with the builders between them, the descriptor, retransmission and configuration RAMs on the north edge, and the state RAM in the east.

**Status: not signed off.** The RTL is frozen. `make signoff` rebuilds the design from the sources to GDS and the hand-off views, and the sign-off command ends SIGNOFF OPEN: its 27 checks pass in every mode and corner, and one goal, the sustained output rate (742 beats per 1,000 cycles against 950), stands open in signoff/pending. The project's own checks pass.

## Targets and results

Figures from `make signoff`, run signoff-16 (see runs/signoff-trial.rst), unless the run column says otherwise. Figures that touch the SRAMs rest on their typical-only views and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 850 MHz (1.176 ns) | setup WNS +75.8 ps in func, capture and MBIST at SS; hold WNS +9.9 ps at FF, every mode | signoff-16 |
| grant to first output beat | at most 12 cycles | 12 in every bench run | signoff-16 |
| sustained output | at least 950 beats per 1,000 cycles | **742 (open)** | `test=workload`, signoff-16 |
| insertion delay, skew | 350 ps, 80 ps | 328.5 ps and 34.1 ps at SS, 212.5 and 23.0 ps at FF | own clock report, signoff-16 |
| port registers | within 25 ps of the mean arrival | within 11.2 ps at SS and FF | own clock report, signoff-16 |
| SLVT share | at most 25% of cells | 1.4% (5.8% LVT) | own layout check, signoff-16 |
| static IR drop | 2.4% at the workload's power | 1.58% VDD, 1.57% VSS (67.3 mW at TT) | signoff-16 |
| utilization, outline | 54%, about 1.6:1 | 53.7% at the floorplan; core 237.60 x 149.04 um, die 241.92 x 153.36 um (1.59:1) | signoff-16 |
| scan chains | 16, within 1% | 783 to 784 flip-flops (0.13%), 4 lockup latches | own chain check, signoff-16 |
| DRC, LVS | no class of error beyond a stock block's | 0 violations of the 258 judged rules; LVS clean (0 opens, 0 shorts) | signoff-16 |
| coverage | 90% of lines and branches | 98.4% of lines, 97.1% of branches | signoff-16 |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | signoff-16 |

The cell count at the first synthesis set the builder count to three (runs/sizing.rst); the frozen RTL synthesizes to 56,606 cells, 12,622 of them registers.

## RTL freeze

The RTL is frozen at the commit that carries this section. With the frozen netlist, 54% utilization (cells, taps and macros over the core) gives a core of 237.60 x 149.04 um and a die of 241.92 x 153.36 um. Later RTL changes need a reason from a report, a review or a failing test.

## Building

The flow needs the tools installed on the build machine: the synthesis, layout, simulation and equivalence tools that tools/README.rst names with their versions and steps, the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`), OpenROAD and KLayout for pictures and the GDS, Verilator, the `signoff` command (the project's sign-off, which judges every result), and `rumur` for the protocol models (`apt-get install rumur`). `build/` may be a link to a scratch folder; everything in it is rebuilt by make.

| command | what it does |
|---|---|
| `make ci` | the test command (CI runs its steps through .ci/run): the bench, mutants and coverage under sign-off, the flow through placement with its checks, equivalence of the placed netlist with the RTL, the early sign-off, the floorplan and scan check, and the checks seen failing on bad inputs |
| `make bench` | the testbench runs under sign-off |
| `make sim TEST=retx SEED=1` | one bench run in the four-state simulator |
| `make model` | the protocol models (outside CI) |
| `make place`, `make clock`, `make route` | synthesis through placement, the clock tree, and routing to the GDS and the routed netlist |
| `make handoff` | the hand-off views in build/handoff, each read back by an open tool (see Hand-off) |
| `make signoff` | everything from the sources, the sign-off command with `--record`, then the project's own checks |

The project's own checks in `make signoff`, for what the sign-off command does not measure:

| check | target |
|---|---|
| `clock-report-final` | insertion at most 350 ps, skew at most 80 ps, port registers within 25 ps, at SS and FF on extracted wires |
| `check-layout` | utilization, outline, pin sides, macro placement, routing layers, chains balanced within 1% with lockup latches, SLVT share at most 25% |
| `scan-chains`, `scan-sim` | chain files traced from the handed-off netlist, then a flush and a pattern through every chain in shift, driven from those files |
| `mbist-sim` | the committed TAP patterns start MBIST and read its status on the routed netlist |
| `mbist-fault-netlist` | the same patterns on the routed netlist with bit 0 of row 0 of `u_fifo_ram` unable to fall must read MBIST_STATUS as 801, done and the FIFO's flag alone |
| `reset-x` | a four-state run from unknown state: no control output unknown after reset |

## Hand-off

`make handoff` writes the views for chip integration and for the test group into build/handoff from the routed database. It reads every one of them back with an open tool before it passes. None of them is committed, except the TAP and MBIST patterns, which are committed in patterns/ with their generator and copied.

| file | contents | read back by |
|---|---|---|
| bellbird.gds | the merged layout, the macros as empty cells | KLayout |
| bellbird.v | the routed netlist without fill and tap cells | OpenROAD, with each SPEF and each SDC |
| bellbird_physical.v | the routed netlist with fill and tap cells and supply pins | OpenROAD, on the kit's LEF cells |
| bellbird.lef | the abstract, with pins on the edges, blockages on M1 to M7, and VDD and VSS on the M8 and M9 mesh | OpenROAD, with each timing view |
| bellbird_ss.lib, bellbird_ff.lib | timing views at SS and FF, port arcs related to clk, ul_clk and tck | OpenROAD, with the abstract |
| bellbird_ss.spef, bellbird_ff.spef, bellbird_tt.spef | parasitics at sign-off's three corners | OpenROAD, with the netlist |
| bellbird_func.sdc, bellbird_shift.sdc, bellbird_capture.sdc, bellbird_mbist.sdc | the constraints of each mode as the layout reads them | OpenROAD, with the netlist |
| bellbird_chains.stil, bellbird_chains.txt, bellbird_chains_summary.txt | the 16 scan chains and the pins held in shift and capture | the scan shift simulation |
| idcode.svf, mbist.svf | the TAP and MBIST patterns | not as copies (the MBIST simulation plays patterns/) |

`make handoff-readback-fails` shows that the read-back stops on six bad views (tests/cases). It needs the views of a routed database, so CI does not run it. Capture patterns from an ATPG tool are not produced. The chain files define the chains and the scan modes for one. doc/integration.rst describes each view.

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

- The sustained output rate: 742 of 950 beats per 1,000 cycles, missed after three passes on the core (runs/throughput-trial.rst). The status parser's release rate and the packer's cost per packet hold it, and an SDU header taken only after its blocks are reserved bounds the workload at 953 by itself.
- Not run: timing with cell delays in the netlist simulations (scan shift and MBIST are checked for function; their timing is the sign-off's static timing), capture patterns from an ATPG tool, and the IDCODE value, which the specification leaves to a parameter.
