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
# under it. Written by scripts/bump_sources.py from the placed DEF.
sources.VDD = [["M9", 22.910, 19.660], ["M9", 22.910, 27.160], ["M9", 22.910, 34.660], ["M9", 72.910, 69.660], ["M9", 72.910, 77.160], ["M9", 72.910, 84.660], ["M9", 122.910, 19.660], ["M9", 122.910, 27.160], ["M9", 122.910, 34.660], ["M9", 172.910, 69.660], ["M9", 172.910, 77.160], ["M9", 172.910, 84.660]]
sources.VSS = [["M9", 29.160, 69.660], ["M9", 29.160, 77.160], ["M9", 29.160, 84.660], ["M9", 79.160, 19.660], ["M9", 79.160, 27.160], ["M9", 79.160, 34.660], ["M9", 129.160, 69.660], ["M9", 129.160, 77.160], ["M9", 129.160, 84.660], ["M9", 179.160, 19.660], ["M9", 179.160, 27.160], ["M9", 179.160, 34.660]]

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

[[crossing]]
scheme = "other"
from = ["u_status_in.wake_q[1]"]
to = ["scan_out"]
modes = ["func", "capture", "mbist"]
reason = "the last register of chain 15 is an uplink register; scan_out is read only in shift, where the tester runs both clocks in phase"
