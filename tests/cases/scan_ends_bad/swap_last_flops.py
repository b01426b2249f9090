#!/usr/bin/env python3
"""A chain table with the last flops of chains 0 and 1 swapped, for the scan shift check to refuse."""

import sys

rows = open(sys.argv[1]).read().splitlines()
if not rows or "last flop" not in rows[0] or len(rows) < 3:
    sys.exit(f"error: {sys.argv[1]} holds no chain table with end flops")
first, second = rows[1].split(), rows[2].split()
first[6], second[6] = second[6], first[6]
rows[1:3] = ["  " + " ".join(first), "  " + " ".join(second)]
print("\n".join(rows))
