#!/usr/bin/env python3
"""Count the cells of a flat kvq netlist by unit, kind and threshold voltage."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}

KINDS = [
    ("macro", re.compile(r"^fakeram")),
    ("tap", re.compile(r"^TAPCELL")),
    ("filler", re.compile(r"^(FILLER|DECAP)")),
    ("clock gate", re.compile(r"^ICG")),
    ("scan flop", re.compile(r"^SDF")),
    ("flop", re.compile(r"^DFF")),
    ("latch", re.compile(r"^D[HL]L")),
    ("buffer", re.compile(r"^(BUF|HB|CKBUF)")),
    ("inverter", re.compile(r"^(INV|CKINV)")),
    ("tie", re.compile(r"^TIE")),
]


def kind_of(cell):
    for name, pattern in KINDS:
        if pattern.match(cell):
            return name
    return "logic"


def unit_of(instance, depth=1):
    name = instance.lstrip("\\").replace("\\", "")
    parts = re.split(r"[./]", name)
    if len(parts) == 1:
        return "(spares)" if name.startswith("spare_") else "(top)"
    heads = [re.sub(r"(\[\d+\]|\d+)$", "*", part) for part in parts[: min(depth, len(parts) - 1)]]
    return ".".join(heads)


def read_instances(path):
    instances = []
    in_module = False
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                in_module = True
                continue
            if line.startswith("endmodule"):
                in_module = False
                continue
            match = INSTANCE.match(line)
            if in_module and match and match.group(1) not in KEYWORDS:
                instances.append((match.group(1), match.group(2)))
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()

    instances = read_instances(args.netlist)
    if not instances:
        sys.exit(f"no cell instances found in {args.netlist}")

    by_unit = collections.Counter()
    by_part = collections.Counter()
    by_kind = collections.Counter()
    by_threshold = collections.Counter()
    registers_by_unit = collections.Counter()
    for cell, instance in instances:
        kind = kind_of(cell)
        by_kind[kind] += 1
        if kind in ("tap", "filler"):
            continue
        unit = unit_of(instance)
        by_unit[unit] += 1
        by_part[unit_of(instance, 2)] += 1
        if kind in ("flop", "scan flop"):
            registers_by_unit[unit] += 1
        threshold = THRESHOLD.search(cell)
        if threshold:
            by_threshold[threshold.group(1)] += 1

    counted = sum(by_unit.values())
    print(f"cells {counted} (without taps and fillers)")
    print()
    print(f"{'unit':<20} {'cells':>8} {'registers':>10}")
    for unit, count in sorted(by_unit.items(), key=lambda item: -item[1]):
        print(f"{unit:<20} {count:>8} {registers_by_unit[unit]:>10}")
    print()
    print(f"{'part':<32} {'cells':>8}")
    for part, count in sorted(by_part.items(), key=lambda item: -item[1]):
        if "." in part:
            print(f"{part:<32} {count:>8}")
    print()
    print(f"{'kind':<20} {'cells':>8}")
    for kind, count in sorted(by_kind.items(), key=lambda item: -item[1]):
        print(f"{kind:<20} {count:>8}")
    print()
    graded = sum(by_threshold.values())
    print(f"{'threshold':<20} {'cells':>8} {'share':>8}")
    for name, label in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
        share = 100.0 * by_threshold[name] / graded if graded else 0.0
        print(f"{label:<20} {by_threshold[name]:>8} {share:>7.1f}%")


if __name__ == "__main__":
    main()
