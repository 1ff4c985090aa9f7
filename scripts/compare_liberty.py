#!/usr/bin/env python3
"""Compares the port timing arcs of two timing views (Liberty) of one block. Each table is read at
the same points (input or related-pin transition 10 and 40 ps, constrained-pin transition 10 and
40 ps, load 2 and 20 fF, each held inside the table's own index range), and the largest shift of
every arc is listed. An arc found in one view and not in the other fails, as does a view that
cannot be read."""
import argparse
import re
import sys

POINTS = {
    "input_net_transition": (10.0, 40.0),
    "related_pin_transition": (10.0, 40.0),
    "constrained_pin_transition": (10.0, 40.0),
    "total_output_net_capacitance": (2.0, 20.0),
}
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def groups(text, start, end):
    """Yields (name, argument, body start, body end) of the groups directly inside text[start:end]."""
    pattern = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return
        depth = 1
        cursor = match.end()
        while depth:
            brace = text.find("}", cursor, end)
            opening = text.find("{", cursor, end)
            if brace < 0:
                raise ValueError(f"unclosed group {match.group(1)}")
            if 0 <= opening < brace:
                depth += 1
                cursor = opening + 1
            else:
                depth -= 1
                cursor = brace + 1
        yield match.group(1), match.group(2).strip().strip('"'), match.end(), cursor - 1
        position = cursor


def attribute(text, name):
    found = re.search(rf"^\s*{name}\s*:\s*\"?([^\";]*)\"?\s*;", text, re.M)
    return found.group(1).strip() if found else ""


def numbers(text, name):
    found = re.search(rf"{name}\s*\(\s*(.*?)\)\s*;", text, re.S)
    if not found:
        return None
    rows = re.findall(r"\"([^\"]*)\"", found.group(1))
    return [[float(value) for value in row.split(",")] for row in rows]


def interpolate(axis, value):
    value = min(max(value, axis[0]), axis[-1])
    for index in range(len(axis) - 1):
        if axis[index] <= value <= axis[index + 1]:
            span = axis[index + 1] - axis[index]
            return index, 0.0 if span == 0 else (value - axis[index]) / span
    return 0, 0.0


def sample(table, template):
    variables, index_1, index_2 = template
    index_1 = table.get("index_1") or index_1
    index_2 = table.get("index_2") or index_2
    values = table["values"]
    if len(variables) == 0:
        return [values[0][0]]
    samples = []
    for first in POINTS[variables[0]]:
        i, u = interpolate(index_1, first)
        j_max = 1 if len(variables) == 1 else len(POINTS[variables[1]])
        for k in range(j_max):
            if len(variables) == 1:
                row = values[0]
                samples.append(row[i] + u * (row[min(i + 1, len(row) - 1)] - row[i]))
                continue
            j, v = interpolate(index_2, POINTS[variables[1]][k])
            def at(a, b):
                return values[min(a, len(values) - 1)][min(b, len(values[0]) - 1)]
            low = at(i, j) + v * (at(i, j + 1) - at(i, j))
            high = at(i + 1, j) + v * (at(i + 1, j + 1) - at(i + 1, j))
            samples.append(low + u * (high - low))
    return samples


def read_view(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"compare_liberty: {error}")
    library = next(groups(text, 0, len(text)), None)
    if not library or library[0] != "library":
        sys.exit(f"compare_liberty: no library group in {path}")
    templates = {}
    arcs = {}
    for name, argument, start, end in groups(text, library[2], library[3]):
        body = text[start:end]
        if name == "lu_table_template":
            variables = [attribute(body, f"variable_{n}") for n in (1, 2)]
            variables = [variable for variable in variables if variable]
            for variable in variables:
                if variable not in POINTS:
                    sys.exit(f"compare_liberty: template {argument} has variable {variable}, not read here")
            index_1 = (numbers(body, "index_1") or [[]])[0]
            index_2 = (numbers(body, "index_2") or [[]])[0]
            templates[argument] = (variables, index_1, index_2)
        elif name == "cell":
            pins = []
            for pin_name, pin, pin_start, pin_end in groups(text, start, end):
                if pin_name == "pin":
                    pins.append((pin, pin_start, pin_end))
                elif pin_name == "bus":
                    pins += [(bit, bit_start, bit_end) for kind, bit, bit_start, bit_end in
                             groups(text, pin_start, pin_end) if kind == "pin"]
            for pin, pin_start, pin_end in pins:
                seen = {}
                for arc_name, _, arc_start, arc_end in groups(text, pin_start, pin_end):
                    if arc_name != "timing":
                        continue
                    arc_body = text[arc_start:arc_end]
                    key = (pin, attribute(arc_body, "related_pin"), attribute(arc_body, "timing_type"),
                           attribute(arc_body, "timing_sense"), attribute(arc_body, "sdf_cond"))
                    seen[key] = seen.get(key, 0) + 1
                    tables = {}
                    for table_name, template, table_start, table_end in groups(text, arc_start, arc_end):
                        if table_name not in TABLES:
                            continue
                        table_body = text[table_start:table_end]
                        if template != "scalar" and template not in templates:
                            sys.exit(f"compare_liberty: {pin} uses unknown template {template} in {path}")
                        table = {"values": numbers(table_body, "values"),
                                 "index_1": (numbers(table_body, "index_1") or [None])[0],
                                 "index_2": (numbers(table_body, "index_2") or [None])[0]}
                        if not table["values"]:
                            sys.exit(f"compare_liberty: {pin} {table_name} has no values in {path}")
                        tables[table_name] = sample(table, templates.get(template, ([], [], [])))
                    arcs[key + (seen[key],)] = tables
    if not arcs:
        sys.exit(f"compare_liberty: no timing arc in {path}")
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="timing view of the release the SoC uses")
    parser.add_argument("new", help="timing view of this build")
    parser.add_argument("--top", type=int, default=10, help="arcs listed, largest shift first")
    parser.add_argument("--new-pin", action="append", default=[], help="a pin whose arcs this build adds")
    args = parser.parse_args()
    base = read_view(args.base)
    new = read_view(args.new)
    missing = sorted(set(base) - set(new))
    added = sorted(set(new) - set(base))
    expected = [key for key in added if key[0] in args.new_pin]
    added = [key for key in added if key[0] not in args.new_pin]
    for key in expected:
        print(f"LIBERTY ARC NEW {' '.join(str(part) for part in key if part != '')} (expected)")
    for name in args.new_pin:
        if any(key[0] == name for key in base):
            print(f"LIBERTY PIN {name} expected new has arcs in the base")
            missing.append((name,))
        elif not any(key[0] == name for key in expected):
            print(f"LIBERTY PIN {name} expected new has no arc")
            missing.append((name,))
    for key in missing:
        print(f"LIBERTY ARC MISSING {' '.join(str(part) for part in key if part != '')}")
    for key in added:
        print(f"LIBERTY ARC NEW {' '.join(str(part) for part in key if part != '')}")
    shifts = []
    for key in sorted(set(base) & set(new)):
        for table, samples in base[key].items():
            if table not in new[key]:
                print(f"LIBERTY TABLE MISSING {key[0]} {key[2]} {table}")
                missing.append(key)
                continue
            delta = max((b - a for a, b in zip(samples, new[key][table])), key=abs)
            shifts.append((abs(delta), delta, key, table))
    shifts.sort(key=lambda item: -item[0])
    for size, delta, key, table in shifts[:args.top]:
        print(f"LIBERTY SHIFT {delta:+8.2f} ps  {key[0]} from {key[1]} {key[2]} {table}")
    largest_by_group = {}
    for size, delta, key, table in shifts:
        group = re.split(r"[_\[]", key[0])[0]
        if group not in largest_by_group:
            largest_by_group[group] = (delta, key, table)
    for group, (delta, key, table) in sorted(largest_by_group.items()):
        print(f"LIBERTY LARGEST {group:6s} {delta:+8.2f} ps  {key[0]} from {key[1]} {key[2]} {table}")
    if missing or added:
        print(f"LIBERTY FAIL {len(missing)} arcs missing, {len(added)} new")
        return 1
    largest = shifts[0] if shifts else (0.0, 0.0, ("none",) * 3, "none")
    print(f"LIBERTY SAME ARCS {len(base)} arcs and {len(expected)} new as expected, largest shift {largest[1]:+.2f} ps ({largest[2][0]} {largest[2][2]} "
          f"{largest[3]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
