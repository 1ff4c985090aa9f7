#!/usr/bin/env python3
"""Compares the outline and every pin of two block abstracts (LEF): name, direction, use, and each
shape's layer and rectangle. Blockages are not compared. Any difference fails, but for pins that the
new abstract is expected to add (--new-pin), each of which it must have."""
import argparse
import re
import sys


def read_abstract(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"compare_abstracts: {error}")
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if not macro:
        sys.exit(f"compare_abstracts: no MACRO in {path}")
    body = macro.group(2)
    outline = {}
    for key in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY"):
        found = re.search(rf"^  {key} (.*?) ;", body, re.M)
        outline[key] = found.group(1).split() if found else None
    if outline["SIZE"] is None:
        sys.exit(f"compare_abstracts: no SIZE in {path}")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.S | re.M):
        name, pin_body = match.groups()
        direction = re.search(r"DIRECTION (\S+) ;", pin_body)
        use = re.search(r"USE (\S+) ;", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    sys.exit(f"compare_abstracts: pin {name} has a RECT before any LAYER in {path}")
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        if not shapes:
            sys.exit(f"compare_abstracts: pin {name} has no shape in {path}")
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None, sorted(shapes))
    if not pins:
        sys.exit(f"compare_abstracts: no pin in {path}")
    return macro.group(1), outline, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="abstract of the release the SoC uses")
    parser.add_argument("new", help="abstract of this build")
    parser.add_argument("--new-pin", action="append", default=[], help="a pin that this build adds")
    args = parser.parse_args()
    base_name, base_outline, base_pins = read_abstract(args.base)
    new_name, new_outline, new_pins = read_abstract(args.new)
    differences = []
    if base_name != new_name:
        differences.append(f"macro {base_name} became {new_name}")
    for key, value in base_outline.items():
        if new_outline[key] != value:
            differences.append(f"{key} {value} became {new_outline[key]}")
    for name in sorted(set(base_pins) | set(new_pins)):
        if name not in new_pins:
            differences.append(f"pin {name} is missing")
        elif name not in base_pins:
            if name not in args.new_pin:
                differences.append(f"pin {name} is new")
            else:
                print(f"ABSTRACT NEW pin {name} (expected): {new_pins[name]}")
        elif base_pins[name] != new_pins[name]:
            differences.append(f"pin {name}: {base_pins[name]} became {new_pins[name]}")
    for name in args.new_pin:
        if name in base_pins:
            differences.append(f"expected new pin {name} is already in the base")
        elif name not in new_pins:
            differences.append(f"expected new pin {name} is absent")
    for line in differences[:40]:
        print(f"ABSTRACT DIFFERS {line}")
    if differences:
        print(f"ABSTRACT FAIL {len(differences)} differences")
        return 1
    shapes = sum(len(pin[2]) for pin in new_pins.values())
    size = " x ".join(new_outline["SIZE"][::2])
    added = f", {len(args.new_pin)} of them new as expected" if args.new_pin else ""
    print(f"ABSTRACT SAME outline {size} um, {len(new_pins)} pins with {shapes} shapes{added}, layers and rectangles equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
