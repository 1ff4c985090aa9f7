import re
import sys
from collections import Counter, defaultdict

# Usage: area_classes.py DEF LEF.. (the database's DEF and the LEFs the layout reads)

PAYLOAD_REGISTER = re.compile(
    r"^(u_packer\.(buf_data|pin_data)|u_store\.buffer_data"
    r"|g_builder\[\d\]\.u_builder\.(x_raw|x_keep|x_user|x_header|a_header|a_keep|a_user)"
    r"|u_output\.(in_beat|out_beat|skid))\[")
PAYLOAD_MACRO = re.compile(r"^u_store\.u_bank\d\.u_macro$")
PAYLOAD_PORT = re.compile(r"^out_t(data|keep|user)\[")
CLASSES = [
    ("scan", "scan flip-flops", re.compile(r"^SDF[HL]x")),
    ("flop", "flip-flops off the chains", re.compile(r"^(DFFHQN|DFFLQN|DFFASRHQN)x")),
    ("latch", "lockup latches", re.compile(r"^(DHL|DLL)x")),
    ("gate", "clock gates", re.compile(r"^ICGx")),
    ("tie", "tie cells", re.compile(r"^TIE(HI|LO)x")),
    ("inverter", "inverters", re.compile(r"^INVx")),
    ("buffer", "buffers", re.compile(r"^(BUF|HB)")),
    ("tap", "taps", re.compile(r"^TAPCELL")),
    ("macro", "macros", re.compile(r"^fake")),
]


def fail(message):
    sys.exit(f"area_classes: {message}")


# LEF
def read_lefs(paths):
    sizes = {}
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                if words[1] == "OUTPUT":
                    outputs[macro].add(pin)
            elif words[0] == "END" and len(words) == 2 and words[1] == macro:
                macro = pin = None
    return sizes, outputs


# DEF
def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.S | re.M)
    if not components or not nets:
        fail(f"{path}: no COMPONENTS or NETS section")
    masters = {}
    for statement in components.group(2).split(";"):
        if not statement.strip():
            continue
        match = re.match(r"^\s*- (\S+) (\S+)(\s+\+ (SOURCE \w+|FIXED \( -?\d+ -?\d+ \) \w+|PLACED \( -?\d+ -?\d+ \) \w+))*\s*$",
                         statement)
        if not match:
            fail(f"{path}: cannot parse component: {statement.strip()}")
        masters[unescape(match.group(1))] = match.group(2)
    if len(masters) != int(components.group(1)):
        fail(f"{path}: {len(masters)} components read, {components.group(1)} declared")
    connections = []
    for statement in re.split(r";\s*\n", nets.group(2)):
        if not statement.strip():
            continue
        match = re.match(r"^\s*- (\S+)((?:\s+\( \S+ \S+ \))*)(\s+\+ USE \w+)?\s*$", statement, re.S)
        if not match:
            fail(f"{path}: cannot parse net: {statement.strip()[:200]}")
        pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2))]
        connections.append((unescape(match.group(1)), pins))
    if len(connections) != int(nets.group(1)):
        fail(f"{path}: {len(connections)} nets read, {nets.group(1)} declared")
    return masters, connections


def class_of(master):
    for key, _, pattern in CLASSES:
        if pattern.match(master):
            return key
    return "logic"


def main(def_path, lef_paths):
    sizes, outputs = read_lefs(lef_paths)
    masters, connections = read_def(def_path)
    for name, master in masters.items():
        if master not in sizes:
            fail(f"{name}: no LEF size for {master}")
    kind = {name: class_of(master) for name, master in masters.items()}

    # NETLIST
    loads_of = defaultdict(list)
    for net, pins in connections:
        drivers = [inst for inst, pin in pins if inst != "PIN" and pin in outputs[masters[inst]]]
        loads = [(inst, pin) for inst, pin in pins if inst == "PIN" or pin not in outputs[masters[inst]]]
        for inst in drivers:
            loads_of[inst].extend(loads)

    # PAYLOAD CONE
    # A combinational cell, buffers and inverters included, is of the payload when every register, macro
    # pin or port its outputs reach through other combinational cells is of the payload.
    sys.setrecursionlimit(100000)
    reach = {}

    def reaches(inst):
        if inst in reach:
            return reach[inst]
        reach[inst] = set()
        found = set()
        for load, pin in loads_of[inst]:
            if load == "PIN":
                found.add("payload" if PAYLOAD_PORT.match(pin) else "control")
            elif kind[load] in ("scan", "flop", "latch"):
                register = load.split("$")[0]
                found.add("payload" if PAYLOAD_REGISTER.match(register) and pin == "D" else "control")
            elif kind[load] == "macro":
                found.add("payload" if PAYLOAD_MACRO.match(load) and pin.startswith("wd_in") else "control")
            elif kind[load] in ("logic", "inverter", "buffer"):
                found |= reaches(load)
            else:
                found.add("control")
        reach[inst] = found
        return found

    # REGISTER INVERTERS
    # Same-polarity mapping of the QN-only flip-flops puts an inverter behind a register's QN wherever
    # the true value is needed.
    register_inverters = set()
    for net, pins in connections:
        drivers = [inst for inst, pin in pins if inst != "PIN" and kind[inst] in ("scan", "flop") and pin == "QN"]
        if drivers:
            register_inverters |= {inst for inst, pin in pins if inst != "PIN" and kind[inst] == "inverter"}

    # CLASSES
    counts = Counter()
    areas = Counter()
    for name, master in masters.items():
        width, height = sizes[master]
        key = kind[name]
        if key == "logic":
            key = "payload logic" if reaches(name) == {"payload"} else "control logic"
        elif key == "inverter" and name in register_inverters:
            key = "register inverter"
        counts[key] += 1
        areas[key] += width * height

    labels = dict((key, label) for key, label, _ in CLASSES)
    labels.update({"payload logic": "combinational logic of the payload path",
                   "control logic": "combinational logic of control",
                   "register inverter": "inverters on a register's QN",
                   "inverter": "other inverters"})
    order = ["scan", "flop", "payload logic", "control logic", "gate", "register inverter", "inverter", "buffer",
             "tie", "latch"]
    print("class\tcells\tarea")
    for key in order:
        print(f"{labels[key]}\t{counts[key]}\t{areas[key]:.3f}")
    print(f"standard cells\t{sum(counts[k] for k in order)}\t{sum(areas[k] for k in order):.3f}")
    for key in ("tap", "macro"):
        print(f"{labels[key]}\t{counts[key]}\t{areas[key]:.3f}")
    if set(counts) - set(order) - {"tap", "macro"}:
        fail(f"classes left out of the table: {set(counts) - set(order)}")


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit("usage: area_classes.py DEF LEF..")
    main(sys.argv[1], sys.argv[2:])
