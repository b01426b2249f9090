#!/usr/bin/env python3
"""Routed length of the route plan's nets in two DEF files, by layer, in um."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--plan", required=True)
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
arguments = parser.parse_args()

planned = [line.split()[0] for line in open(arguments.plan) if line.strip() and not line.startswith("#")]


def lengths(path, new_allowed):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    found = {}
    for entry in nets.split("\n    - ")[1:]:
        name = entry.split()[0]
        if name not in planned:
            continue
        total = {}
        for segment in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            layer = segment.split()[0]
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment)
            x, y = None, None
            for px, py in points:
                nx = x if px == "*" else int(px)
                ny = y if py == "*" else int(py)
                if x is not None:
                    total[layer] = total.get(layer, 0) + abs(nx - x) + abs(ny - y)
                x, y = nx, ny
        found[name] = {layer: value / units for layer, value in total.items()}
    missing = [name for name in planned if name not in found and not (new_allowed and name.startswith("eco2_"))]
    if missing:
        sys.exit(f"net_lengths: {path} lacks {', '.join(missing)}")
    return found


before = lengths(arguments.before, True)
after = lengths(arguments.after, False)
print(f"{'net':28} {'before um':>10} {'after um':>10}  layers after")
for name in planned:
    old = sum(before.get(name, {}).values())
    new = sum(after[name].values())
    layers = ", ".join(f"{layer} {value:.1f}" for layer, value in sorted(after[name].items()))
    print(f"{name:28} {old:10.1f} {new:10.1f}  {layers}")
print(f"{'total':28} {sum(sum(v.values()) for v in before.values()):10.1f} {sum(sum(v.values()) for v in after.values()):10.1f}")
