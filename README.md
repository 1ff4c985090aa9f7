# Bellbird-RLC

Bellbird-RLC is the transmit side of 5G NR RLC acknowledged mode for one cell group of 256 bearers, one of four slices in a baseband SoC. It stores SDU payload from a 128-bit AXI4-Stream in 16 KiB of staging, cuts RLC AMD PDUs from it on every MAC grant (retransmissions first, segments cut to the grant), and holds every byte until a status PDU from the peer acknowledges it. Status PDUs arrive on the uplink clock. The block is one flat level, `bellbird`, on ASAP7 at 850 MHz, with full scan, an IEEE 1149.1 TAP and at-speed MBIST on its ten SRAM macros.

![Placed layout](doc/img/placed.png)

The picture is the placed design of run place-5 (commit 700fea9), before the clock tree and routing: the four payload banks in two back-to-back pairs on the south edge with the builders between them, the descriptor, retransmission and configuration RAMs on the north edge, and the state RAM in the east.

**Status: not signed off.** The RTL, the testbench and the flow through placement stand. The clock tree and routing stages reach a clean GDS (run route-9: no overflow, no router violation, hold met in every mode and corner), but insertion delay, a reset path and the whole sign-off run are open. Open items stand in signoff/pending.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 850 MHz (1.176 ns) | placed WNS +49.2 ps, TNS 0, func, ideal clocks | place-5, 700fea9 |
| grant to first output beat | at most 12 cycles | 12 in every bench run | bench, c09f230 |
| sustained output | at least 950 beats per 1,000 cycles | 692 (open) | `test=workload`, c09f230 |
| utilization | 54% at the first scan netlist | 54% at the floorplan, 55.2% placed | place-5 |
| outline | about 1.6:1, long east-west | core 238.9 x 149.0 um (1.60:1), die 243.2 x 153.4 um | place-5 |
| scan chains | 16, within 1% | 783 to 784 flip-flops, 3 lockup latches | place-5 |
| SLVT share | at most 25% of cells | 0% (8.5% LVT) | place-5 |
| insertion delay, skew | 350 ps, 80 ps | 393.2 ps (open) and 38.4 ps at SS | clock-8, 8688582 |
| port registers | within 25 ps of the mean arrival | within 14.8 ps at SS, 10.2 ps at FF | clock-8, 8688582 |
| static IR drop | 2.4% at the workload's power | not yet run | |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | c09f230 |

The cell count at the first synthesis set the builder count to three (runs/sizing.rst); the current RTL synthesizes to 58,358 cells.

## Building

The flow needs the tools installed on the build machine: the synthesis, layout, simulation and equivalence tools that tools/README.rst names with their versions and steps, the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`), OpenROAD and KLayout for pictures and the GDS, Verilator, the `signoff` command (the project's sign-off, which judges every result), and `rumur` for the protocol models (`apt-get install rumur`). `build/` may be a link to a scratch folder; everything in it is rebuilt by make.

| command | what it does |
|---|---|
| `make ci` | the test command (CI runs its steps through .ci/run): the bench and mutants under sign-off, the flow through placement with its checks, equivalence of the placed netlist with the RTL, the early sign-off, the floorplan and scan check, and the checks seen failing on bad inputs |
| `make bench` | the testbench runs under sign-off |
| `make sim TEST=retx SEED=1` | one bench run in the four-state simulator |
| `make model` | the protocol models (outside CI) |
| `make place` | synthesis through detailed placement |
| `make clock`, `make route` | the clock tree, and routing to the GDS |
| `make signoff` | the whole sign-off run |

## Documents

- doc/plan.rst: the plan, with floorplan, clocking, power grid and test.
- doc/interface.rst: the ports and registers, in enough detail to verify from.
- doc/design_review.rst: the review's findings and the runs that cover them.
- doc/protocol_models.rst: the model-checked ARQ rules.
- tests/README.rst: the testbench runs.
- runs/: the table of runs and a record of each run that decided something.

## Closed and open

Closed: the specification and review table, the protocol models, the RTL at full size with three builders, the testbench (12 runs, all passing, every grant within 12 cycles, 26 of 30 mutants and 19 of 20 in control logic caught), the constraints of the four modes, synthesis, and the flow through detailed placement with scan chains, equivalence and the early sign-off passing.

Open, each in signoff/pending or below:

- the sustained output rate (692 of 950 beats per 1,000 cycles);
- insertion delay at SS (393 ps against 350) on the three-builder tree;
- the reset synchronizer's test bypass, which synthesis builds with a term that keeps `rst_n` in functional logic (the reset crossing fails, and a setup bound from `rst_n` misses by 42 ps, 144 ps in capture);
- the whole sign-off run on this netlist, with IR drop, power, DRC and LVS (they passed on an earlier netlist, route-6);
- coverage, which joins CI at RTL freeze.
