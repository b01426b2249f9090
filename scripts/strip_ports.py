#!/usr/bin/env python3
"""Turn output ports of a flat netlist into inner wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    text = open(args.netlist).read()
    for port in args.ports:
        declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
        text, declared = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text)
        header = re.compile(r"^(module\s+\S+\s*\()(.*?)(\);)", re.S | re.M)
        match = header.search(text)
        if declared != 1 or not match:
            sys.exit(f"{args.netlist}: no single output port {port}")
        names = [name.strip() for name in match.group(2).split(",")]
        if port not in names:
            sys.exit(f"{args.netlist}: {port} is not in the port list")
        names.remove(port)
        text = text[: match.start(2)] + ",\n    ".join(names) + text[match.end(2) :]
    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
