import re
import sys
from collections import Counter

UNITS = [
    ("u_packer", "ingress_packer"), ("u_store", "payload_store"), ("u_pool", "descriptor_pool"),
    ("u_state", "bearer_state"), ("u_sched", "grant_scheduler"), ("g_builder[0]", "pdu_builder"),
    ("g_builder[1]", "pdu_builder"), ("g_builder[2]", "pdu_builder"), ("u_output", "output_stage"),
    ("u_release", "release_engine"), ("u_parser", "status_parser"), ("u_retx", "retx_list"),
    ("u_status_in", "status_ingress"), ("u_status_fifo", "status_fifo"), ("u_mbist", "mbist_ctrl"),
    ("u_tap", "jtag_tap"),
]
GLUE = "top glue"
REGISTER = re.compile(r"^(DFFHQN|DFFLQN|DFFASRHQN|SDFH|SDFL)x")
CLOCK_GATE = re.compile(r"^ICGx")
MACRO = re.compile(r"^fake")
CELL_LINE = re.compile(r"^\s*(\d+)\s+([\d.]+)\s+(\S+)$")
BIT = re.compile(r"(\[\d+\])+$")


def fail(message):
    sys.exit(f"unit_table: {message}")


# CELL REPORT
def read_cell_report(path):
    modules = {}
    top_area = None
    module = None
    for number, line in enumerate(open(path), 1):
        text = line.rstrip("\n")
        if not text.strip():
            continue
        if match := re.match(r"^=== (.+) ===$", text):
            module = match.group(1)
            modules[module] = Counter()
            continue
        if match := re.match(r"^\s+Chip area for top module '\\bellbird': ([\d.]+)$", text):
            top_area = float(match.group(1))
            hierarchy_area = modules[module]["area"] + modules[module]["macro area"]
            if abs(hierarchy_area - top_area) > 0.05:
                fail(f"{path}:{number}: the design hierarchy's cells do not add up to its area")
            continue
        if match := re.match(r"^\s+Chip area for module '\\(\S+)': ([\d.]+)$", text):
            if match.group(1) != module:
                fail(f"{path}:{number}: the area of {match.group(1)} under {module}")
            if abs(modules[module]["area"] + modules[module]["macro area"] - float(match.group(2))) > 0.05:
                fail(f"{path}:{number}: the cells of {module} do not add up to its area")
            if module == "bellbird" and top_area is None:
                top_area = float(match.group(2))
            continue
        if re.match(r"^\s+of which used for sequential elements: .*$", text):
            continue
        if re.match(r"^\s*\d+\s+-\s+(ports|port bits|submodules|  \S+)$", text):
            continue
        if module is None:
            fail(f"{path}:{number}: a line before the first module")
        if match := CELL_LINE.match(text):
            count, area, name = int(match.group(1)), float(match.group(2)), match.group(3)
            if name == "cells":
                modules[module]["reported cells"] = count
                continue
            counts = modules[module]
            if MACRO.match(name):
                counts["macros"] += count
                counts["macro area"] += area
                continue
            counts["cells"] += count
            counts["area"] += area
            if REGISTER.match(name):
                counts["registers"] += count
            elif CLOCK_GATE.match(name):
                counts["clock gates"] += count
            continue
        fail(f"{path}:{number}: cannot parse: {text}")
    if top_area is None:
        fail(f"{path}: no area of the top module")
    return modules, top_area


def read_instances(netlist, modules):
    instances = {}
    in_top = False
    for line in open(netlist):
        if line.startswith("module bellbird("):
            in_top = True
        elif in_top and line.startswith("endmodule"):
            break
        elif in_top and (match := re.match(r"^\s+(\S+)\s+\\?(\S+)\s*\($", line)) and match.group(1) in modules:
            if match.group(1) in instances:
                fail(f"{netlist}: module {match.group(1)} placed twice")
            instances[match.group(1)] = match.group(2)
    return instances


def unit_of(name):
    for unit, _ in UNITS:
        if name.startswith(unit + "."):
            return unit
    return GLUE


# REGISTER RECORD
def read_register_record(path):
    rows = []
    lines = open(path).read().splitlines()
    if not lines[0].startswith("# generated-by:") or lines[1] != "# source\tfate\tinstance\tpin\tpolarity\tdetail":
        fail(f"{path}: not a register record")
    for number, line in enumerate(lines[2:], 3):
        fields = line.split("\t")
        if len(fields) != 6 or fields[1] not in ("kept", "removed"):
            fail(f"{path}:{number}: cannot parse: {line}")
        rows.append(fields)
    return rows


def enable_of(instance):
    match = re.search(r"\$_(S?DFFE?)_([PN01]+)_$", instance)
    if not match:
        fail(f"register cell of unknown kind: {instance}")
    return match.group(1).endswith("E")


# UNITS
def units(units_dir, flat_dir):
    modules, top_area = read_cell_report(f"{units_dir}/cells.txt")
    flat, flat_area = read_cell_report(f"{flat_dir}/cells.txt")
    instances = read_instances(f"{units_dir}/bellbird.v", modules)
    flat_registers = Counter(unit_of(row[0]) for row in read_register_record(f"{flat_dir}/registers.tsv")
                             if row[1] == "kept")
    hierarchy = modules.pop("design hierarchy", None)
    if hierarchy is None:
        fail("the units run reports no design hierarchy")
    by_unit = {}
    for module, counts in modules.items():
        if module == "bellbird":
            by_unit[GLUE] = counts
            continue
        if module not in instances:
            fail(f"module {module} is reported but not placed in the top")
        unit = instances[module].removesuffix(".u_builder")
        if unit not in dict(UNITS):
            fail(f"instance {instances[module]} is no unit of the table")
        by_unit[unit] = counts
    for counts in by_unit.values():
        if counts["cells"] + counts["macros"] != counts["reported cells"]:
            fail("a module's cells do not add up to its reported count")
    total = sum(by_unit.values(), Counter())
    if abs(total["area"] + total["macro area"] - top_area) > 0.05 or total["cells"] != hierarchy["cells"] \
            or total["registers"] != hierarchy["registers"] or total["clock gates"] != hierarchy["clock gates"]:
        fail(f"the units add up to {total['cells']} cells and {total['area'] + total['macro area']:.3f} um2, "
             f"the design to {hierarchy['cells']} and {top_area:.3f}")
    flat_total = flat["bellbird"]
    if abs(flat_total["area"] + flat_total["macro area"] - flat_area) > 0.05:
        fail("the flat run's cells do not add up to its area")
    print("unit\tmodule\tcells\tarea\tregisters\tclock_gates\tflat_registers")
    for unit, module in UNITS + [(GLUE, "bellbird")]:
        counts = by_unit.get(unit)
        if counts is None:
            print(f"{unit}\t{module}\t-\t-\t-\t-\t{flat_registers.get(unit, 0)}")
            continue
        print(f"{unit}\t{module}\t{counts['cells']}\t{counts['area']:.3f}\t{counts['registers']}\t"
              f"{counts['clock gates']}\t{flat_registers.get(unit, 0)}")
    print(f"total\tunits kept\t{total['cells']}\t{total['area']:.3f}\t{total['registers']}\t"
          f"{total['clock gates']}\t{sum(flat_registers.values())}")
    print(f"flat\tbellbird\t{flat_total['cells']}\t{flat_total['area']:.3f}\t{flat_total['registers']}\t"
          f"{flat_total['clock gates']}\t{sum(flat_registers.values())}")


# REGISTER LISTS
def list_table(title, counts, column):
    total = sum(counts.values())
    lines = [f".. list-table:: {title}: {total:,} bits in {len(counts):,} registers", "   :header-rows: 1", "",
             "   * - register", f"     - {column}"]
    for name, bits in sorted(counts.items(), key=lambda item: (-item[1], item[0]))[:25]:
        lines += [f"   * - ``{name}``", f"     - {bits:,}"]
    if len(counts) > 25:
        rest = sorted(counts.items(), key=lambda item: (-item[1], item[0]))[25:]
        lines += [f"   * - {len(rest)} others", f"     - {sum(bits for _, bits in rest):,}"]
    return "\n".join(lines) + "\n"


def registers(flat_dir):
    ungated = Counter()
    unused = Counter()
    for source, fate, instance, pin, polarity, detail in read_register_record(f"{flat_dir}/registers.tsv"):
        name = BIT.sub("", source)
        if fate == "removed":
            if detail != "unused":
                fail(f"{source} removed for another reason: {detail}")
            unused[name] += 1
        elif detail == "-":
            if enable_of(instance):
                ungated[name] += 1
        elif not detail.startswith("behind the clock gate "):
            fail(f"{source}: unknown detail: {detail}")
    print(list_table("Registers with an enable and no clock gate", ungated, "bits"))
    print(list_table("Registers reported unused", unused, "bits"))


# COMPARISON
def read_units(path):
    rows = {}
    lines = open(path).read().splitlines()
    if lines[0] != "unit\tmodule\tcells\tarea\tregisters\tclock_gates\tflat_registers":
        fail(f"{path}: not a unit table")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 7:
            fail(f"{path}: cannot parse: {line}")
        rows[fields[0]] = fields
    return rows


def number(text, digits=0):
    return "-" if text == "-" else f"{float(text):,.{digits}f}"


def growth(before, after, column, digits=0):
    if after[column] == "-":
        return "-"
    base = 0.0 if before[column] == "-" else float(before[column])
    return f"{float(after[column]) - base:+,.{digits}f}"


def compare(before_path, after_path, before_name, after_name):
    before = read_units(before_path)
    after = read_units(after_path)
    for rows in (before, after):
        for unit, fields in rows.items():
            if unit not in ("total", "flat") and fields[4] != "-" and fields[4] != fields[6]:
                fail(f"{unit}: {fields[4]} registers kept whole against {fields[6]} flat")
    heads = ["unit", "module", f"cells {before_name}", f"cells {after_name}", f"area {before_name}",
             f"area {after_name}", "area growth", f"registers {before_name}", f"registers {after_name}",
             f"clock gates {before_name}", f"clock gates {after_name}"]
    lines = [".. list-table::", "   :header-rows: 1", ""]
    lines.append("   * - " + "\n     - ".join(heads))
    for unit in after:
        old, new = before[unit], after[unit]
        cells = [unit if unit not in ("total", "flat") else f"**{unit}**", new[1] if unit != "total" else "units kept",
                 number(old[2]), number(new[2]), number(old[3], 1), number(new[3], 1), growth(old, new, 3, 1),
                 number(old[4]), number(new[4]), number(old[5]), number(new[5])]
        lines.append("   * - " + "\n     - ".join(cells))
    print("\n".join(lines))


if __name__ == "__main__":
    commands = {"units": (units, 2), "registers": (registers, 1), "compare": (compare, 4)}
    if len(sys.argv) < 2 or sys.argv[1] not in commands or len(sys.argv) - 2 != commands[sys.argv[1]][1]:
        sys.exit("usage: unit_table.py units UNITS_DIR FLAT_DIR | registers FLAT_DIR | "
                 "compare BEFORE.tsv AFTER.tsv BEFORE_NAME AFTER_NAME")
    function, _ = commands[sys.argv[1]]
    function(*sys.argv[2:])
