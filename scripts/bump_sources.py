"""Print the [power] sources of signoff/bellbird.toml from a DEF's M9 straps and the 50 um bump array."""
import re
import sys

PITCH = 50.0
PAD = 16.0

text = open(sys.argv[1]).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
rows = re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) 0", text, re.M)
left = min(float(x) for x, _, _, _ in rows) / units
right = max(float(x) + int(n) * float(step) for x, _, n, step in rows) / units
bottom = min(float(y) for _, y, _, _ in rows) / units
top = max(float(y) for _, y, _, _ in rows) / units + 0.27

straps = {"VDD": [], "VSS": []}
special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)
for entry in special.split(";"):
    net = re.search(r"-\s+(\S+)", entry)
    if not net or net.group(1) not in straps:
        continue
    for x, y0, y1 in re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (\S+) (\S+) \) \( \S+ (\S+) \)", entry):
        straps[net.group(1)].append(float(x) / units)

# Bumps on a 50 um array centred on the core and reaching over all of it, VDD and VSS in a
# checkerboard. Each feeds the straps of its net under its 16 um pad, at the pad's centre and near
# its two ends.
sources = {"VDD": [], "VSS": []}
columns = int((right - left) // PITCH) + 1
lines = int((top - bottom) // PITCH) + 1
first_x = (left + right) / 2 - (columns - 1) * PITCH / 2
first_y = (bottom + top) / 2 - (lines - 1) * PITCH / 2
for i in range(columns):
    for j in range(lines):
        x = first_x + i * PITCH
        y = first_y + j * PITCH
        net = "VDD" if (i + j) % 2 == 0 else "VSS"
        under = [s for s in straps[net] if abs(s - x) <= PAD / 2]
        if not under:
            sys.exit("no %s strap under the bump at %.1f, %.1f" % (net, x, y))
        for strap in under:
            for dy in (-PAD / 2 + 0.5, 0.0, PAD / 2 - 0.5):
                sources[net].append((strap, y + dy))

print("[power]")
print("# Bumps on a 50 um array, VDD and VSS in a checkerboard, each a 16 um pad on the M9 straps")
print("# under it. Written by scripts/bump_sources.py from the routed DEF.")
for net in ("VDD", "VSS"):
    points = ", ".join('["M9", %.3f, %.3f]' % point for point in sources[net])
    print("sources.%s = [%s]" % (net, points))
