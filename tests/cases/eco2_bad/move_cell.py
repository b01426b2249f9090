#!/usr/bin/env python3
"""Bad input of ECO 2: a copy of a DEF with one component moved up by one row."""

import re
import sys

source, target, name = sys.argv[1:4]
pattern = re.compile(rf"^(    - {re.escape(name)} \S+ \+ PLACED \( )(\d+) (\d+)( \).*)$")
moved = 0
with open(source) as original, open(target, "w") as copy:
    for line in original:
        match = pattern.match(line.rstrip("\n"))
        if match and not moved:
            line = f"{match[1]}{match[2]} {int(match[3]) + 270}{match[4]}\n"
            moved = 1
        copy.write(line)
if not moved:
    sys.exit(f"move_cell: no placed component {name}")
