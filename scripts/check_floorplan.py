"""Hold a placed layout and the flow's settings to the floorplan and scan targets of the plan."""
import argparse
import glob
import os
import re
import sys
from collections import defaultdict

# The outline frozen with the RTL: 54% utilization of the frozen netlist at an aspect of 1.6
CORE_OUTLINE = (237.60, 149.04)
ASPECT = (1.5, 1.7)
ROW_GAP = 14.0
FLUSH = 0.1
CHAIN_COUNT = 16
CHAIN_SPREAD = 0.01
SCAN_ENABLE_FANOUT = 128
BRANCH_MARGIN = 5.0
TOP_SIGNAL_LAYER = 7
SLVT_SHARE = 0.25

# Interface ports and the die edge each must stand on
SIDES = [
    (r"in_t\w+|in_credit|rst_n", "west"),
    (r"gnt_\w+|out_t\w+", "east"),
    (r"st_t\w+|ul_clk|ul_rst_n", "north"),
    (r"tck|tms|tdi|tdo|trst_n|scan_en|test_mode|scan_in|scan_out|clk", "south"),
]

# Macro instance, master, orientation as DEF writes it, and the core edges it must be flush with
MACROS = [
    ("u_store.u_bank0.u_macro", "fakeram_256x128", "N", {"south"}),
    ("u_store.u_bank1.u_macro", "fakeram_256x128", "FN", {"south"}),
    ("u_store.u_bank2.u_macro", "fakeram_256x128", "N", {"south"}),
    ("u_store.u_bank3.u_macro", "fakeram_256x128", "FN", {"south"}),
    ("u_pool.u_desc0.u_macro", "fakeram_256x64", "N", {"north"}),
    ("u_pool.u_desc1.u_macro", "fakeram_256x64", "FN", {"north"}),
    ("u_retx.u_retx_ram.u_macro", "fakeram_256x64", "N", {"north"}),
    ("u_state.u_config_ram.u_macro", "fakeram7_256x32", "FN", {"north"}),
    ("u_state.u_state_ram.u_macro", "fakeram_256x128", "N", {"north", "east"}),
    ("u_status_fifo.u_fifo_ram.u_macro", "fakeregfile_64x64", "N", {"north"}),
]


def read_lef(paths):
    """Size and pin directions of every cell in the LEF files."""
    sizes, directions = {}, defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, directions


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Die, rows, components, pins and nets of a DEF file."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = [(float(x) / units, float(y) / units, int(n) * float(step) / units)
            for x, y, n, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) 0", text, re.M)]
    components = {}
    block = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in block.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", match.group(3))
        if place:
            location = (float(place.group(2)) / units, float(place.group(3)) / units, place.group(4), place.group(1))
        else:
            location = None
        components[unescape(match.group(1))] = (match.group(2), location)
    pins = {}
    block = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in (block.group(1).split(";") if block else []):
        match = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        if match and place:
            pins[unescape(match.group(1))] = (float(place.group(1)) / units, float(place.group(2)) / units,
                                             layer.group(1) if layer else None)
    nets = {}
    block = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in (block.group(1).split(";\n") if block else []):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        # Connections come before the first property; a routed net's wiring follows with points of its own.
        connections = re.split(r"\s\+\s", entry, maxsplit=1)[0]
        nets[unescape(match.group(1))] = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    wires = re.findall(r"\b(?:ROUTED|NEW|FIXED)\s+(M\d+)", block.group(1)) if block else []
    return {"units": units, "die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "signal_layers": set(wires), "special": special.group(1) if special else ""}


def core_box(layout):
    xs = [x for x, _, _ in layout["rows"]] + [x + width for x, _, width in layout["rows"]]
    ys = [y for _, y, _ in layout["rows"]]
    return min(xs), min(ys), max(xs), max(ys) + 0.27


def macro_box(layout, sizes, name):
    master, (x, y, orientation, _) = layout["components"][name]
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


class Report:
    def __init__(self):
        self.misses = []
        self.passes = []

    def check(self, good, what, detail=""):
        (self.passes if good else self.misses).append(what + (": " + detail if detail else ""))


def check_floorplan(report, layout, sizes):
    left, bottom, right, top = core_box(layout)
    width, height = right - left, top - bottom
    area = 0.0
    for master, _ in layout["components"].values():
        if master in sizes:
            area += sizes[master][0] * sizes[master][1]
    utilization = area / (width * height)
    print("FIGURE floorplan_utilization_pct %.2f floorplan_area_um2 %.1f" % (100 * utilization, area))
    report.check(abs(width - CORE_OUTLINE[0]) < 0.005 and abs(height - CORE_OUTLINE[1]) < 0.005, "frozen outline",
                 "core %.2f x %.2f um, frozen %.2f x %.2f um; utilization at floorplan %.1f%% (54%% at the freeze)"
                 % (width, height, CORE_OUTLINE[0], CORE_OUTLINE[1], 100 * utilization))
    report.check(ASPECT[0] <= width / height <= ASPECT[1], "aspect ratio",
                 "%.2f, long side east-west, target 1.6" % (width / height))


def check_cells(report, layout, sizes):
    """Threshold flavours of the logic cells, and the utilization and outline of this layout."""
    flavours = defaultdict(int)
    area = 0.0
    for master, _ in layout["components"].values():
        if master not in sizes or master.startswith(("FILLER", "DECAP")):
            continue
        area += sizes[master][0] * sizes[master][1]
        if master.startswith("TAPCELL") or not master.endswith(("_R", "_L", "_SL")):
            continue
        flavours[master.rsplit("_", 1)[1]] += 1
    cells = sum(flavours.values())
    report.check(cells > 0, "logic cells", "%d" % cells)
    if not cells:
        return
    shares = {flavour: flavours[flavour] / cells for flavour in ("R", "L", "SL")}
    report.check(shares["SL"] <= SLVT_SHARE, "SLVT share",
                 "%d of %d cells (%.1f%%), limit 25%%; LVT %.1f%%, RVT %.1f%%"
                 % (flavours["SL"], cells, 100 * shares["SL"], 100 * shares["L"], 100 * shares["R"]))
    left, bottom, right, top = core_box(layout)
    die = layout["die"]
    print("FIGURE cells %d slvt_pct %.1f lvt_pct %.1f utilization_pct %.1f die_um %.2f x %.2f core_um %.2f x %.2f"
          % (cells, 100 * shares["SL"], 100 * shares["L"], 100 * area / ((right - left) * (top - bottom)),
             die[2] - die[0], die[3] - die[1], right - left, top - bottom))


def check_macros(report, layout, sizes):
    left, bottom, right, top = core_box(layout)
    boxes = {}
    for name, master, orientation, edges in MACROS:
        if name not in layout["components"]:
            report.check(False, "macro %s" % name, "not found")
            continue
        found, location = layout["components"][name]
        if location is None:
            report.check(False, "macro %s" % name, "not placed")
            continue
        report.check(found == master, "macro %s master" % name, found)
        report.check(location[2] == orientation, "macro %s orientation" % name,
                     "%s, wanted %s" % (location[2], orientation))
        report.check(location[3] in ("FIXED", "FIRM", "COVER"), "macro %s fixed" % name, location[3])
        box = macro_box(layout, sizes, name)
        boxes[name] = box
        at = {"west": abs(box[0] - left), "south": abs(box[1] - bottom), "east": abs(box[2] - right),
              "north": abs(box[3] - top)}
        for edge in edges:
            report.check(at[edge] <= FLUSH, "macro %s flush %s" % (name, edge), "%.3f um off" % at[edge])
    # Row pieces beside a macro, up to the next macro or core edge, are either absent or wide enough for taps
    for name, box in boxes.items():
        for side in ("west", "east"):
            gap = (box[0] - left) if side == "west" else (right - box[2])
            for other, other_box in boxes.items():
                if other == name or other_box[3] <= box[1] or other_box[1] >= box[3]:
                    continue
                if side == "west" and other_box[2] <= box[0] + FLUSH:
                    gap = min(gap, box[0] - other_box[2])
                if side == "east" and other_box[0] >= box[2] - FLUSH:
                    gap = min(gap, other_box[0] - box[2])
            report.check(gap <= FLUSH or gap >= ROW_GAP, "rows %s of %s" % (side, name),
                         "%.2f um, wanted flush or %.0f um" % (gap, ROW_GAP))
    # Keep-outs: no standard cell inside a macro's outline
    inside = 0
    for cell, (master, location) in layout["components"].items():
        if location is None or master not in sizes or cell in boxes:
            continue
        x, y = location[0], location[1]
        for box in boxes.values():
            if box[0] - 0.5 < x < box[2] and box[1] - 0.2 < y < box[3]:
                inside += 1
                break
    report.check(inside == 0, "keep-outs", "%d cells inside or against a macro" % inside)


def check_pins(report, layout):
    die = layout["die"]
    sides = defaultdict(list)
    for name, (x, y, layer) in layout["pins"].items():
        base = name.split("[")[0]
        if x <= die[0] + FLUSH:
            side = "west"
        elif x >= die[2] - FLUSH:
            side = "east"
        elif y <= die[1] + FLUSH:
            side = "south"
        elif y >= die[3] - FLUSH:
            side = "north"
        else:
            side = "inside"
        sides[side].append((x, name))
        for pattern, wanted in SIDES:
            if re.fullmatch(pattern, base):
                report.check(side == wanted, "pin %s side" % name, "%s, wanted %s" % (side, wanted))
                break
        else:
            report.check(name in ("VDD", "VSS"), "pin %s" % name, "belongs to no interface")
    south = sorted(sides["south"])
    report.check(bool(south) and south[0][1] == "clk", "clock pin at the south-west corner",
                 "westmost south pin is %s" % (south[0][1] if south else "none"))


def check_layers(report, layout, flow_dir):
    setting = open(os.path.join(flow_dir, "floorplan.tcl")).read()
    match = re.search(r"set_routing_layers\s+-signal\s+M(\d+)-M(\d+)", setting)
    report.check(bool(match) and int(match.group(2)) <= TOP_SIGNAL_LAYER, "signal layers in the flow",
                 "M%s-M%s" % match.groups() if match else "no set_routing_layers -signal")
    high = [layer for layer in layout["signal_layers"] if int(layer[1:]) > TOP_SIGNAL_LAYER]
    report.check(not high, "signal wires", "on %s" % (", ".join(sorted(high)) or "M1-M7 only"))
    high = [name for name, (_, _, layer) in layout["pins"].items()
            if layer and int(layer[1:]) > TOP_SIGNAL_LAYER and name not in ("VDD", "VSS")]
    report.check(not high, "signal pins", "%d above M%d" % (len(high), TOP_SIGNAL_LAYER))


def check_chains(report, layout, directions):
    components, nets = layout["components"], layout["nets"]
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
    drivers = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                if pin in layout["pins"] and not pin.startswith(("scan_out", "tdo")):
                    drivers.setdefault(net, (inst, pin))
            elif directions.get(components.get(inst, ("", None))[0], {}).get(pin) == "OUTPUT":
                drivers[net] = (inst, pin)

    def clock_port(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None or net not in drivers:
                return None
            source, pin = drivers[net]
            if source == "PIN":
                return pin
            master = components[source][0]
            net = pin_net.get((source, "CLK" if master.startswith("ICG") else "A"))
        return None

    bank = {name: macro_box(layout, read_def.sizes, name)
            for name in ("u_store.u_bank1.u_macro", "u_store.u_bank2.u_macro") if name in components}
    edges = (bank["u_store.u_bank1.u_macro"][2], bank["u_store.u_bank2.u_macro"][0]) if len(bank) == 2 else None

    def branch(inst):
        """Clock port and the branches that the flop may belong to. Detailed placement moves flops by a
        few um after stitching, so a flop within BRANCH_MARGIN of a channel edge may sit on either side."""
        clock = clock_port(inst)
        if clock != "clk" or edges is None:
            return clock, {0}
        x = components[inst][1][0]
        near = set()
        for shift in (-BRANCH_MARGIN, 0.0, BRANCH_MARGIN):
            near.add(0 if x + shift < edges[0] else (1 if x + shift < edges[1] else 2))
        return clock, near

    def scan_loads(net, depth):
        """Scan inputs and lockup latches that a net reaches, through repair's buffers and inverters."""
        found = []
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                continue
            master = components[inst][0]
            if (pin == "SI" and master.startswith("SDFH")) or (pin == "D" and master.startswith("DLL")):
                found.append((inst, pin))
            elif pin == "A" and depth > 0 and master.startswith(("BUF", "INV", "CKINV", "HB")):
                found += scan_loads(pin_net.get((inst, "Y")), depth - 1)
        return found

    def reaches_port(net, port, depth=16):
        if ("PIN", port) in nets.get(net, []):
            return True
        return depth > 0 and any(reaches_port(pin_net.get((inst, "Y")), port, depth - 1)
                                 for inst, pin in nets.get(net, [])
                                 if inst != "PIN" and pin == "A" and components[inst][0].startswith(("BUF", "INV", "CKINV", "HB")))

    lengths, missing_lockups = [], 0
    scan_flops = sum(1 for master, _ in components.values() if master.startswith("SDFH"))
    for chain in range(CHAIN_COUNT):
        net = pin_net.get(("PIN", "scan_in[%d]" % chain))
        length, previous, latched, steps = 0, None, False, 0
        while net is not None and steps < 10 * scan_flops + 100:
            steps += 1
            if reaches_port(net, "scan_out[%d]" % chain):
                break
            loads = scan_loads(net, 16)
            if len(loads) != 1:
                report.check(False, "chain %d" % chain, "net %s feeds %d scan inputs" % (net, len(loads)))
                net = None
                break
            inst, pin = loads[0]
            if pin == "D":
                latched = True
                net = pin_net.get((inst, "Q"))
                continue
            here = branch(inst)
            if previous is not None and not latched and (here[0] != previous[0] or not here[1] & previous[1]):
                missing_lockups += 1
            latched = False
            previous = here
            length += 1
            net = pin_net.get((inst, "QN"))
        report.check(net is not None, "chain %d" % chain,
                     ("%d flops from scan_in to scan_out" if net is not None else "broken after %d flops") % length)
        lengths.append(length)
    report.check(sum(lengths) == scan_flops, "chains cover the scan flops",
                 "%d of %d" % (sum(lengths), scan_flops))
    spread = (max(lengths) - min(lengths)) / max(max(lengths), 1)
    report.check(len(lengths) == CHAIN_COUNT and spread <= CHAIN_SPREAD, "chain balance",
                 "%d chains, %d to %d flops" % (len(lengths), min(lengths), max(lengths)))
    report.check(missing_lockups == 0, "lockup latches",
                 "%d clock or branch changes without a latch" % missing_lockups)

    # Scan enable reaches its SE pins through a buffer tree, no net of which drives over 128 pins
    worst = 0
    start = pin_net.get(("PIN", "scan_en"))
    todo, seen = [start], set()
    while todo:
        net = todo.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        loads = [(inst, pin) for inst, pin in nets[net] if (inst, pin) != drivers.get(net)]
        worst = max(worst, len(loads))
        for inst, pin in loads:
            if inst != "PIN" and components[inst][0].startswith(("BUF", "HB")):
                todo.append(pin_net.get((inst, "Y")))
    report.check(worst <= SCAN_ENABLE_FANOUT, "scan_en buffer tree", "largest fan-out %d" % worst)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="DEF after the scan swap")
    parser.add_argument("--placed", required=True, help="DEF after placement and stitching")
    parser.add_argument("--flow", default="flow", help="folder of the flow's scripts")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(platform, name + ".lef") for _, name, _, _ in MACROS]
    sizes, directions = read_lef(sorted(set(lefs)))
    read_def.sizes = sizes

    report = Report()
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    check_floorplan(report, floorplan, sizes)
    check_macros(report, placed, sizes)
    check_pins(report, placed)
    check_layers(report, placed, args.flow)
    check_chains(report, placed, directions)
    check_cells(report, placed, sizes)

    for line in report.misses:
        print("MISS " + line)
    print("%d passed, %d failed" % (len(report.passes), len(report.misses)))
    if report.misses:
        print("FLOORPLAN CHECK FAILED")
        sys.exit(1)
    print("FLOORPLAN CHECK PASSED")


if __name__ == "__main__":
    main()
