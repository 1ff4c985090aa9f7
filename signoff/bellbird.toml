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
