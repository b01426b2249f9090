#!/usr/bin/env python3
"""Turn the buffer that drives one output port of a netlist into an inverter."""

import re
import sys


def main():
    source, target, port = sys.argv[1:4]
    text = open(source).read()
    pattern = re.compile(r"^(\s*)(BUFx\w+?)(_ASAP7_75t_\w+)(\s+\S+\s*\((?:[^;]*?))\.Y\(" + re.escape(port) + r"\)", re.M | re.S)
    match = None
    for candidate in pattern.finditer(text):
        if ";" not in candidate.group(4):
            match = candidate
    if match is None:
        sys.exit(f"{source}: no buffer drives {port}")
    text = text[: match.start(2)] + "INVx2" + text[match.end(2):]
    open(target, "w").write(text)
    print(f"{port}: {match.group(2)}{match.group(3)} made an inverter")


if __name__ == "__main__":
    main()
