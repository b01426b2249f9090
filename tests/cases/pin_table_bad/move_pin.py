#!/usr/bin/env python3
"""Copy of a DEF with one pin moved along its edge, a bad input for the pin table's check."""

import re
import sys

source, target, name, step = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
text = open(source).read()
pattern = re.compile(r"(^\s*- " + re.escape(name) + r" \+ NET .*?\+ PLACED \( )(-?\d+) (-?\d+)( \))", re.M | re.S)
moved, count = pattern.subn(lambda match: f"{match.group(1)}{match.group(2)} {int(match.group(3)) + step}{match.group(4)}",
                            text, count=1)
if count != 1:
    sys.exit(f"move_pin: no placed pin {name} in {source}")
open(target, "w").write(moved)
