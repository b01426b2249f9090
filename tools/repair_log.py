#!/usr/bin/env python3
"""The clock-tree stage's setup repair from the layout tool's stage log: its first
and last table rows and its resize counts, as plain key lines."""

import re
import sys

ROW = re.compile(r"^\s*(\S+)\s*\|\s*(\d+)\s*\|\s*(\d+)\s*\|\s*(\d+)\s*\|\s*(\d+)\s*\|\s*(\d+)\s*\|\s*(\S+)\s*\|"
                 r"\s*([-\d.]+)\s*\|\s*([-\d.]+)\s*\|\s*(\d+)\s*\|\s*(\S+)\s*$")
RESIZED = re.compile(r"RSZ-0051\] Resized (\d+) instances: (\d+) up, (\d+) up match, (\d+) down, (\d+) VT")
HOLD = re.compile(r"RSZ-0032\] Inserted (\d+) hold buffers")

text = open(sys.argv[1]).read()
start = text.find("Repairing ")
if start < 0:
    sys.exit(f"{sys.argv[1]}: no setup repair table")
rows = [match for match in map(ROW.match, text[start:].splitlines()) if match]
resized = RESIZED.search(text, start)
if not rows or not resized:
    sys.exit(f"{sys.argv[1]}: the setup repair table or its resize line is missing")
first, last = rows[0], rows[-1]
print(f"setup_repair_start_ps {float(first.group(8)):.3f}")
print(f"setup_repair_start_endpoint {first.group(11)}")
print(f"setup_repair_start_violations {first.group(10)}")
print(f"setup_repair_end_ps {float(last.group(8)):.3f}")
print(f"setup_repair_end_endpoint {last.group(11)}")
print(f"setup_repair_buffers_inserted {last.group(4)}")
print(f"setup_repair_cloned {last.group(5)}")
names = ("resized", "up", "up_match", "down", "threshold_swaps")
for name, value in zip(names, resized.groups()):
    print(f"setup_repair_{name} {value}")
hold = HOLD.search(text, resized.end())
print(f"tree_hold_buffers {hold.group(1) if hold else 'missing'}")
