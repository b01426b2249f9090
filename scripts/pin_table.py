#!/usr/bin/env python3
"""Pin table of the block: write it from a layout, or compare a layout with it.

The table holds each signal port's layer and box in um on the die, one port a
line, in the order of the layout's PINS section."""

import argparse
import re
import sys

HEADER = ("# pin table of {top}, written by scripts/pin_table.py {command} from {source};\n"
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
        handle.write(HEADER.format(top=arguments.top, command=arguments.command, source=arguments.source))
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


def edge_of(box, die):
    x0, y0, x1, y1 = box
    edges = [side for side, hit in (("west", abs(x0) < 5e-4), ("east", abs(x1 - die[0]) < 5e-4),
                                    ("south", abs(y0) < 5e-4), ("north", abs(y1 - die[1]) < 5e-4)) if hit]
    if len(edges) != 1:
        fail(f"pin box {box} touches {len(edges)} edges of a {die[0]} x {die[1]} die")
    return edges[0]


# Another part's table from this one: every pin keeps its side and its order
# along the side, its centre moves in proportion to the edge's length, and it
# is then put on the nearest pin track at least one pin pitch past the pin
# before it, as the pin placer spaced them.
def scale(arguments):
    pins = read_table(arguments.table)
    old = arguments.die
    new = arguments.to_die
    pitch, offset, grid = arguments.pitch, arguments.offset, arguments.grid
    sides = {}
    for name, layer, box in pins:
        sides.setdefault(edge_of(box, old), []).append((name, layer, box))
    placed = {}
    for side, members in sides.items():
        along = 0 if side in ("north", "south") else 1
        ratio = new[along] / old[along]
        members.sort(key=lambda pin: pin[2][along] + pin[2][along + 2])
        tracks = []
        for name, layer, box in members:
            centre = (box[along] + box[along + 2]) / 2 * ratio
            track = offset + round((centre - offset) / grid) * grid
            if tracks and track < tracks[-1] + pitch - 1e-9:
                track = offset + round((tracks[-1] + pitch - offset) / grid + 0.4999) * grid
            tracks.append(track)

        # pins past the clear end of the edge are packed back from it
        width = max(box[along + 2] - box[along] for _, _, box in members)
        end = new[along] - arguments.clearance.get(side, 0.0) - width / 2
        limit = end
        for index in range(len(tracks) - 1, -1, -1):
            if tracks[index] <= limit + 1e-9:
                break
            tracks[index] = offset + int((limit - offset) / grid + 1e-9) * grid
            limit = tracks[index] - pitch
        if tracks[0] < 0:
            fail(f"{side} side: {len(tracks)} pins do not fit before {end:.3f}")

        for (name, layer, box), track in zip(members, tracks):
            width = box[along + 2] - box[along]
            depth = box[3 - along] - box[1 - along]
            if side == "north":
                shape = [track - width / 2, new[1] - depth, track + width / 2, new[1]]
            elif side == "south":
                shape = [track - width / 2, 0.0, track + width / 2, depth]
            elif side == "west":
                shape = [0.0, track - width / 2, depth, track + width / 2]
            else:
                shape = [new[0] - depth, track - width / 2, new[0], track + width / 2]
            placed[name] = (layer, shape)
    with open(arguments.out, "w") as handle:
        handle.write(HEADER.format(top=arguments.top, command=arguments.command, source=arguments.source))
        for name, _, _ in pins:
            layer, box = placed[name]
            handle.write(f"{name} {layer} {' '.join(f'{value:.3f}' for value in box)}\n")
    print(f"{len(pins)} pins written to {arguments.out}")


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
scaler = commands.add_parser("scale", help="write another die's table from this one, pins in the same order")
scaler.add_argument("--table", required=True, help="the table to start from")
scaler.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
scaler.add_argument("--to-die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
scaler.add_argument("--pitch", type=float, default=0.096, help="least distance between pin centres")
scaler.add_argument("--grid", type=float, default=0.048, help="pin track pitch")
scaler.add_argument("--offset", type=float, default=0.012, help="first pin track")
scaler.add_argument("--north-clearance", type=float, required=True, help="free length at the north edge's east end")
scaler.add_argument("--east-clearance", type=float, required=True, help="free length at the east edge's north end")
scaler.add_argument("--out", required=True)
scaler.add_argument("--top", default="kvq")
scaler.add_argument("--source", required=True, help="the table and die it comes from, for its header")
arguments = parser.parse_args()
if arguments.command == "write":
    write(arguments)
elif arguments.command == "scale":
    arguments.clearance = {"north": arguments.north_clearance, "east": arguments.east_clearance}
    scale(arguments)
else:
    sys.exit(check(arguments))
