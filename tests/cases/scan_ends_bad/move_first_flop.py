#!/usr/bin/env python3
"""A copy of a final DEF whose chain 0 first flop is placed 60 um west of where it stands, for the scan
shift check's end-flop bound to refuse. Arguments: chain table, DEF in, DEF out."""

import re
import sys

table, source, target = sys.argv[1:4]
rows = open(table).read().splitlines()
if not rows or "first flop" not in rows[0] or len(rows) < 2 or rows[1].split()[0] != "0":
    sys.exit(f"error: {table} holds no chain table with end flops")
flop = rows[1].split()[4]
escaped = re.sub(r"([\[\]])", r"\\\1", flop)
units = None
moved = 0
with open(source) as inp, open(target, "w") as out:
    for line in inp:
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        words = line.split()
        if len(words) > 2 and words[0] == "-" and words[1] == escaped and "PLACED" in words:
            at = words.index("PLACED")
            words[at + 2] = str(int(words[at + 2]) - 60 * units)
            line = "    " + " ".join(words) + "\n"
            moved += 1
        out.write(line)
if moved != 1:
    sys.exit(f"error: {flop} found {moved} times among the placed components of {source}")
print(f"moved {flop} 60 um west")
