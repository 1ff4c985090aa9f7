#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db

METALS = ["M%d" % index for index in range(1, 10)]
SUPPLIES = ("VDD", "VSS")


def fail(message):
    print("READBACK FAIL: %s" % message)
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error.strerror))


# LAYER NAMES
# The kit's technology file maps names such as M4.LABEL to GDS layer and datatype.
def layer_names(technology):
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", read_text(technology)):
        names[(int(layer), int(datatype))] = name
    if not all(metal in names.values() for metal in METALS):
        fail("%s maps no layer for some of %s" % (technology, ", ".join(METALS)))
    return names


def outline(lef):
    match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", read_text(lef), re.MULTILINE)
    if not match:
        fail("%s gives no SIZE" % lef)
    return float(match.group(1)), float(match.group(2))


def port_bits(netlist):
    bits = []
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
    with open(netlist) as handle:
        for line in handle:
            match = declaration.match(line)
            if match:
                _, msb, lsb, name = match.groups()
                if msb is None:
                    bits.append(name)
                else:
                    low, high = sorted((int(msb), int(lsb)))
                    bits += ["%s[%d]" % (name, bit) for bit in range(low, high + 1)]
            elif bits and re.match(r"^\s*(wire\b|\w+\s+\S+\s*\()", line):
                break
    if not bits:
        fail("no port declarations in %s" % netlist)
    return bits


def main():
    parser = argparse.ArgumentParser(description="Read the handed-off GDS back and compare it with the other views.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True, help="the abstract, for the outline")
    parser.add_argument("--netlist", required=True, help="the logic netlist, for the port names")
    parser.add_argument("--technology", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--top", default="bellbird")
    args = parser.parse_args()

    names = layer_names(args.technology)
    width, height = outline(args.lef)
    ports = port_bits(args.netlist)
    if not os.path.isfile(args.gds):
        fail("no view %s" % args.gds)

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail("cannot read %s: %s" % (args.gds, error))
    problems = []

    # TOP CELL AND OUTLINE
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        fail("%s has the top cells %s, not %s alone" % (args.gds, ", ".join(tops) or "none", args.top))
    top = layout.cell(args.top)
    box = top.dbbox()
    print("READBACK gds %s: top cell %s, %d cells, %.3f x %.3f um from (%.3f, %.3f)" % (
        args.gds, top.name, layout.cells(), box.width(), box.height(), box.left, box.bottom))
    if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001 or box.left != 0 or box.bottom != 0:
        problems.append("the layout spans %.3f x %.3f um, the abstract %.3f x %.3f um" % (
            box.width(), box.height(), width, height))

    # LAYERS
    indexes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        indexes[names.get((info.layer, info.datatype), "%d/%d" % (info.layer, info.datatype))] = index
    empty_metals = [metal for metal in METALS if metal not in indexes or top.bbox(indexes[metal]).empty()]
    print("READBACK gds metals with shapes: %s" % ", ".join(metal for metal in METALS if metal not in empty_metals))
    if empty_metals:
        problems.append("no shapes on %s" % ", ".join(empty_metals))

    # PIN LABELS
    labels = {}
    for name, index in indexes.items():
        if name.endswith(".LABEL"):
            for shape in top.shapes(index).each(db.Shapes.STexts):
                labels.setdefault(shape.text_string, set()).add(name[:-len(".LABEL")])
    unlabelled = [port for port in ports + list(SUPPLIES) if port not in labels]
    by_layer = {}
    for port in ports + list(SUPPLIES):
        for layer in labels.get(port, ()):
            by_layer[layer] = by_layer.get(layer, 0) + 1
    print("READBACK gds labels: %s" % ", ".join("%d on %s" % (count, layer) for layer, count in sorted(by_layer.items())))
    if unlabelled:
        problems.append("%d ports without a label: %s" % (len(unlabelled), ", ".join(unlabelled[:8])))

    # CELLS
    # The macros have no layout in the kit and stay empty; every other cell must hold shapes.
    placed = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        placed[name] = placed.get(name, 0) + instance.size()
    empty = sorted(name for name in placed if layout.cell(name).bbox().empty())
    macros = [name for name in empty if name.startswith("fake")]
    print("READBACK gds %d instances of %d cells; empty: %s" % (
        sum(placed.values()), len(placed), ", ".join("%s x%d" % (name, placed[name]) for name in empty) or "none"))
    if set(empty) != set(macros):
        problems.append("cells without layout: %s" % ", ".join(name for name in empty if name not in macros))

    for problem in problems:
        print("READBACK problem: %s" % problem)
    if problems:
        fail("%d problems in %s" % (len(problems), args.gds))
    print("READBACK PASS: %s, %d port labels" % (args.gds, len(ports)))


if __name__ == "__main__":
    main()
