#!/usr/bin/env python3
"""Pin table of the block: write it from a layout, or compare a layout with it.

The table holds each signal port's layer and box in um on the die, one port a
line, in the order of the layout's PINS section."""

import argparse
import re
import sys

HEADER = ("# pin table of {top}, written by scripts/pin_table.py write from {source};\n"
          "# the floorplan places every pin from it; not edited by hand\n"
          "# port layer x0 y0 x1 y1 (um)\n")


def fail(message):
    print(f"error: {message}")
    sys.exit(2)


def read_def_pins(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"{path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not section:
        fail(f"{path}: no units or no PINS section")
    scale = int(units.group(1))
    entries = re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]
    if len(entries) != int(section.group(1)):
        fail(f"{path}: PINS says {section.group(1)} pins, {len(entries)} read")
    pins = []
    for entry in entries:
        name = entry.split()[0]
        if "+ SPECIAL" in entry or re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(shapes) != 1 or not place:
            fail(f"{path}: pin {name} has {len(shapes)} shapes or no place")
        if place.group(3) != "N":
            fail(f"{path}: pin {name} has orientation {place.group(3)}, only N is read")
        layer, x0, y0, x1, y1 = shapes[0]
        x, y = int(place.group(1)), int(place.group(2))
        box = [(x + int(x0)) / scale, (y + int(y0)) / scale, (x + int(x1)) / scale, (y + int(y1)) / scale]
        pins.append((name, layer, box))
    if not pins:
        fail(f"{path}: no signal pins")
    return pins


def read_table(path):
    pins = []
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        fail(f"{path}: {error}")
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        try:
            pins.append((words[0], words[1], [float(word) for word in words[2:6]]))
        except (IndexError, ValueError):
            fail(f"{path}:{number}: unreadable line")
        if len(words) != 6:
            fail(f"{path}:{number}: {len(words)} fields, 6 expected")
    if not pins:
        fail(f"{path}: no pins")
    return pins


def write(arguments):
    pins = read_def_pins(arguments.def_file)
    with open(arguments.table, "w") as handle:
        handle.write(HEADER.format(top=arguments.top, source=arguments.source))
        for name, layer, box in pins:
            handle.write(f"{name} {layer} {' '.join(f'{value:.3f}' for value in box)}\n")
    print(f"{len(pins)} pins written to {arguments.table}")


def check(arguments):
    table = read_table(arguments.table)
    layout = read_def_pins(arguments.def_file)
    wanted = {name: (layer, box) for name, layer, box in table}
    found = {name: (layer, box) for name, layer, box in layout}
    errors = []
    for name, (layer, box) in wanted.items():
        if name not in found:
            errors.append(f"{name}: not in the layout")
        elif found[name][0] != layer or any(abs(a - b) > 0.0005 for a, b in zip(found[name][1], box)):
            errors.append(f"{name}: {found[name][0]} {found[name][1]} in the layout, {layer} {box} in the table")
    errors += [f"{name}: in the layout, not in the table" for name in found if name not in wanted]
    for error in errors:
        print(f"error: {error}")
    verdict = "FAIL" if errors else "PASS"
    print(f"CHECK pin_table {verdict} {len(errors)} of {len(wanted)} pins differ from the table")
    return 1 if errors else 0


parser = argparse.ArgumentParser(description=__doc__)
commands = parser.add_subparsers(dest="command", required=True)
writer = commands.add_parser("write", help="write the table from a layout's DEF")
writer.add_argument("--def", dest="def_file", required=True)
writer.add_argument("--table", required=True)
writer.add_argument("--top", default="kvq")
writer.add_argument("--source", required=True, help="the layout and run the table comes from, for its header")
checker = commands.add_parser("check", help="compare a layout's DEF with the table")
checker.add_argument("--def", dest="def_file", required=True)
checker.add_argument("--table", required=True)
arguments = parser.parse_args()
if arguments.command == "write":
    write(arguments)
else:
    sys.exit(check(arguments))
