#!/usr/bin/env python3
"""Bad copies of a built timing model for the views check: one with a port's arcs cut and another port's delays
moved, and one cut off halfway."""

import argparse
import os
import re
import sys


def pin_opener(line):
    match = re.match(r'\s*pin\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
    return match.group(1) if match else None


def group_opener(line):
    match = re.match(r"\s*(\w+)\s*\([^)]*\)\s*\{", line)
    return match.group(1) if match else None


def move_values(line, shift):
    return re.sub(r'"([-\d.eE,\s]+)"',
                  lambda match: '"' + ",".join(f"{float(value) + shift:g}" for value in match.group(1).split(",")) + '"',
                  line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="built timing model (Liberty)")
    parser.add_argument("folder", help="folder for the bad copies")
    parser.add_argument("--cut", required=True, help="port whose timing groups are taken out")
    parser.add_argument("--shift", nargs=2, required=True, metavar=("PORT", "PS"),
                        help="port whose delays all grow by PS")
    arguments = parser.parse_args()
    shifted_port, shift = arguments.shift[0], float(arguments.shift[1])
    lines = open(arguments.model).read().split("\n")
    os.makedirs(arguments.folder, exist_ok=True)

    kept = []
    stack = []
    cut = 0
    moved = 0
    in_values = False
    for line in lines:
        in_values = in_values or re.match(r"\s*values\s*\(", line) is not None
        opened = group_opener(line)
        if opened:
            stack.append((opened, pin_opener(line)))
        pins = [name for kind, name in stack if kind == "pin"]
        port = pins[-1] if pins else None
        kinds = [kind for kind, _ in stack]
        if port == arguments.cut and "timing" in kinds:
            cut += opened == "timing"
        elif port == shifted_port and in_values and ("cell_rise" in kinds or "cell_fall" in kinds):
            changed = move_values(line, shift)
            moved += changed != line
            kept.append(changed)
        else:
            kept.append(line)
        if re.match(r"\s*\}", line) and stack:
            stack.pop()
        in_values = in_values and ");" not in line
    if not cut:
        sys.exit(f"{arguments.model}: port {arguments.cut} has no timing group")
    if not moved:
        sys.exit(f"{arguments.model}: port {shifted_port} has no delay table")

    with open(os.path.join(arguments.folder, "arcs.lib"), "w") as handle:
        handle.write("\n".join(kept))
    with open(os.path.join(arguments.folder, "cut_off.lib"), "w") as handle:
        handle.write("\n".join(lines[: len(lines) // 2]) + "\n")
    print(f"arcs.lib: {cut} timing groups of {arguments.cut} taken out, "
          f"{moved} lines of delays of {shifted_port} moved by {shift:g} ps")
    print(f"cut_off.lib: the first {len(lines) // 2} of {len(lines)} lines")


if __name__ == "__main__":
    main()
