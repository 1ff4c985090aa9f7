include = "signoff/bellbird.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/bellbird.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# TEST PORTS OUTSIDE SHIFT
# The specification gives the TAP 30% of its 20 ns period in and out in every mode, and the scan ports
# 30% of the core period whenever the chains are not shifting.
[[timing.port]]
name = "tdi"
modes = ["func", "capture", "mbist"]
input_pct = [0, 30]

[[timing.port]]
name = "tms"
modes = ["func", "capture", "mbist"]
input_pct = [0, 30]

[[timing.port]]
name = "tdo"
modes = ["func", "capture", "mbist"]
output_pct = [0, 30]

[[timing.port]]
name = "scan_in*"
modes = ["func", "capture", "mbist"]
input_pct = [0, 30]

[[timing.port]]
name = "scan_out*"
modes = ["func", "capture", "mbist"]
output_pct = [0, 30]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

# The kit's model of this register file has the wrong ports.
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after the floorplan; the RTL ties scan_out low"

# POWER
[power]
# Bumps on a 50 um array, VDD and VSS in a checkerboard, each a 16 um pad on the M9 straps
# under it. Written by scripts/bump_sources.py from the routed DEF.
sources.VDD = [["M9", 26.035, 19.180], ["M9", 26.035, 26.680], ["M9", 26.035, 34.180], ["M9", 19.785, 19.180], ["M9", 19.785, 26.680], ["M9", 19.785, 34.180], ["M9", 13.535, 19.180], ["M9", 13.535, 26.680], ["M9", 13.535, 34.180], ["M9", 26.035, 119.180], ["M9", 26.035, 126.680], ["M9", 26.035, 134.180], ["M9", 19.785, 119.180], ["M9", 19.785, 126.680], ["M9", 19.785, 134.180], ["M9", 13.535, 119.180], ["M9", 13.535, 126.680], ["M9", 13.535, 134.180], ["M9", 76.035, 69.180], ["M9", 76.035, 76.680], ["M9", 76.035, 84.180], ["M9", 69.785, 69.180], ["M9", 69.785, 76.680], ["M9", 69.785, 84.180], ["M9", 63.535, 69.180], ["M9", 63.535, 76.680], ["M9", 63.535, 84.180], ["M9", 126.035, 19.180], ["M9", 126.035, 26.680], ["M9", 126.035, 34.180], ["M9", 119.785, 19.180], ["M9", 119.785, 26.680], ["M9", 119.785, 34.180], ["M9", 113.535, 19.180], ["M9", 113.535, 26.680], ["M9", 113.535, 34.180], ["M9", 126.035, 119.180], ["M9", 126.035, 126.680], ["M9", 126.035, 134.180], ["M9", 119.785, 119.180], ["M9", 119.785, 126.680], ["M9", 119.785, 134.180], ["M9", 113.535, 119.180], ["M9", 113.535, 126.680], ["M9", 113.535, 134.180], ["M9", 176.035, 69.180], ["M9", 176.035, 76.680], ["M9", 176.035, 84.180], ["M9", 169.785, 69.180], ["M9", 169.785, 76.680], ["M9", 169.785, 84.180], ["M9", 163.535, 69.180], ["M9", 163.535, 76.680], ["M9", 163.535, 84.180], ["M9", 226.035, 19.180], ["M9", 226.035, 26.680], ["M9", 226.035, 34.180], ["M9", 219.785, 19.180], ["M9", 219.785, 26.680], ["M9", 219.785, 34.180], ["M9", 213.535, 19.180], ["M9", 213.535, 26.680], ["M9", 213.535, 34.180], ["M9", 226.035, 119.180], ["M9", 226.035, 126.680], ["M9", 226.035, 134.180], ["M9", 219.785, 119.180], ["M9", 219.785, 126.680], ["M9", 219.785, 134.180], ["M9", 213.535, 119.180], ["M9", 213.535, 126.680], ["M9", 213.535, 134.180]]
sources.VSS = [["M9", 22.910, 69.180], ["M9", 22.910, 76.680], ["M9", 22.910, 84.180], ["M9", 16.660, 69.180], ["M9", 16.660, 76.680], ["M9", 16.660, 84.180], ["M9", 72.910, 19.180], ["M9", 72.910, 26.680], ["M9", 72.910, 34.180], ["M9", 66.660, 19.180], ["M9", 66.660, 26.680], ["M9", 66.660, 34.180], ["M9", 72.910, 119.180], ["M9", 72.910, 126.680], ["M9", 72.910, 134.180], ["M9", 66.660, 119.180], ["M9", 66.660, 126.680], ["M9", 66.660, 134.180], ["M9", 122.910, 69.180], ["M9", 122.910, 76.680], ["M9", 122.910, 84.180], ["M9", 116.660, 69.180], ["M9", 116.660, 76.680], ["M9", 116.660, 84.180], ["M9", 172.910, 19.180], ["M9", 172.910, 26.680], ["M9", 172.910, 34.180], ["M9", 166.660, 19.180], ["M9", 166.660, 26.680], ["M9", 166.660, 34.180], ["M9", 172.910, 119.180], ["M9", 172.910, 126.680], ["M9", 172.910, 134.180], ["M9", 166.660, 119.180], ["M9", 166.660, 126.680], ["M9", 166.660, 134.180], ["M9", 222.910, 69.180], ["M9", 222.910, 76.680], ["M9", 222.910, 84.180], ["M9", 216.660, 69.180], ["M9", 216.660, 76.680], ["M9", 216.660, 84.180]]

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the chain stitch puts where a chain passes from one clock to another"

[[allow]]
what = "unread_input"
names = ["in_tkeep"]
reason = "the specification takes the valid bytes of a beat from the header's byte count, so the byte enables are not read"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_status_fifo.wr_gray_q", "u_status_fifo.rd_gray_q", "u_status_fifo.open_q"]
reason = "status FIFO pointers in Gray code and the open flag, each bit through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_status_fifo.u_clock_switch.allow0_q", "u_status_fifo.u_clock_switch.u_allow0_sync.stage_q[1]"]
reason = "handshake of the FIFO's write clock switch: the request into clk and its synchronized state back into ul_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_req_q", "u_tap.enable_q"]
reason = "MBIST start request and enable from the TAP into clk, held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.ack_q", "u_mbist.done_q", "u_mbist.mbist_active_q", "u_mbist.fail_q"]
reason = "MBIST acknowledge and status into tck; done, running and the fail flags are static while the TAP reads them"

[[crossing]]
scheme = "synchroniser"
from = ["u_status_in.framing_q", "u_packer.diag_ingress_reject", "u_parser.diag_status_malformed", "u_parser.diag_status_stale", "u_parser.diag_retx_full"]
reason = "sticky diagnostic flags into tck for the TAP's diagnostic register"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ul_rst_n", "trst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through a two-stage reset synchronizer in its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "ul_rst_n", "trst_n"]
modes = ["shift", "capture", "mbist"]
reason = "in scan the test mode bypasses the reset synchronizers and the tester drives the pins directly between patterns; during MBIST the pins are held deasserted"

[[crossing]]
scheme = "static"
from = ["u_status_fifo.u_fifo_ram.g_pipe.stage_q"]
to = ["u_status_fifo.u_fifo_ram.u_macro.wen_in", "u_status_fifo.u_fifo_ram.u_macro.waddr_in", "u_status_fifo.u_fifo_ram.u_macro.wdata_in"]
modes = ["func", "capture"]
reason = "MBIST command pipe into the FIFO RAM's write port: its enable stays low outside MBIST, so the port takes the FIFO's own write registers, and in MBIST the clock switch gives the port clk"

[[crossing]]
scheme = "static"
from = ["u_status_fifo.write_q", "u_status_fifo.waddr_q", "u_status_fifo.wdata_q"]
to = ["u_status_fifo.u_fifo_ram.u_macro.wen_in", "u_status_fifo.u_fifo_ram.u_macro.waddr_in", "u_status_fifo.u_fifo_ram.u_macro.wdata_in"]
modes = ["mbist"]
reason = "FIFO write registers into the FIFO RAM while MBIST runs: the command pipe's enable selects the MBIST inputs at the macro and the FIFO takes no writes (MBIST lock)"


# COVERAGE
[[coverage.exclude]]
module = "status_ingress"
text = ["default: begin"]
reason = "recovery arm of the framing state register, which uses 5 of 8 codes; it is reset to a used code and loaded only with used codes, so only a scan load could reach an unused one"

[[coverage.exclude]]
module = "status_parser"
text = ["default: begin"]
reason = "recovery arm of the parser state register, which uses 47 of 64 codes; it is reset to a used code and loaded only with used codes, so only a scan load could reach an unused one. The same text stands on the empty default arms of the operation and retransmission decodes, which the runs reach, so those two points leave the count as well"

[[coverage.exclude]]
module = "grant_scheduler"
text = ["default: begin"]
reason = "recovery arm of the scheduler state register, which uses 13 of 16 codes; it is reset to a used code and loaded only with used codes, so only a scan load could reach an unused one. The same text stands on the empty default arm of the walk and read decode, which the runs reach, so that point leaves the count as well"

[[coverage.exclude]]
module = "release_engine"
text = ["default: begin"]
reason = "recovery arm of the release engine's state register, which uses 7 of 8 codes; it is reset to a used code and loaded only with used codes, so only a scan load could reach an unused one. The same text stands on the empty default arm of the finish decode, which the runs reach, so that point leaves the count as well"

[[coverage.exclude]]
module = "status_parser"
text = ["if (!chain_valid) begin"]
reason = "T_LINK is entered only from T_COMMIT, which T_NEXT_NACK enters only with chain_valid set, and only T_HEADER clears chain_valid, so the arm that skips the link for an empty chain is never taken"
