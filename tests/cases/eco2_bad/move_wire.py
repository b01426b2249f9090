#!/usr/bin/env python3
"""Bad input of ECO 2: a copy of a DEF with the first wire of a net on one layer moved by one track."""

import re
import sys

source, target, layer = sys.argv[1:4]
pattern = re.compile(rf"^(\s+(?:\+ ROUTED|NEW) {layer} \( )(\d+) (\d+)( \) \( )(\*|\d+) (\*|\d+)( \).*)$")
in_nets = False
moved = False
with open(source) as original, open(target, "w") as copy:
    for line in original:
        if line.startswith("NETS "):
            in_nets = True
        match = pattern.match(line.rstrip("\n")) if in_nets and not moved else None
        if match:
            x, y = int(match[2]), int(match[3])
            end_x = match[5] if match[5] == "*" else str(int(match[5]) + 80)
            line = f"{match[1]}{x + 80} {y}{match[4]}{end_x} {match[6]}{match[7]}\n"
            moved = True
        copy.write(line)
if not moved:
    sys.exit(f"move_wire: no {layer} wire segment in NETS")
print(f"move_wire: one {layer} segment moved by 80 units")
