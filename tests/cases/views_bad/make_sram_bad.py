#!/usr/bin/env python3
"""A view whose output is driven by an SRAM and just meets its setup budget at the cells' derate, for the views
check: the model with the port's delays moved, and the netlist with the port's buffer fed by an SRAM's read data."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from make_bad import move_values, pin_opener  # noqa: E402


def late_cell_derate(sdc):
    found = re.findall(r"^\s*set_timing_derate\s+-late\s+-cell_delay\s+([\d.]+)\s*$", open(sdc).read(), flags=re.M)
    if len(found) != 1:
        sys.exit(f"{sdc}: {len(found)} late cell derates without objects, one expected")
    return float(found[0])


def setup_slack(table, port):
    for line in open(table):
        words = line.split()
        if words and words[0] == port:
            return float(re.fullmatch(r"setup=(\S+)", words[3]).group(1))
    sys.exit(f"{table}: no line for {port}")


# every delay table of the port moves by shift
def moved_model(lines, port, shift):
    kept = []
    inside = False
    in_delays = False
    moved = 0
    for line in lines:
        if pin_opener(line) is not None:
            inside = pin_opener(line) == port
        if inside and re.match(r"\s*(cell_rise|cell_fall)\s*\(", line):
            in_delays = True
        if inside and in_delays and re.search(r"\bvalues\s*\(|^\s*\"", line):
            changed = move_values(line, shift)
            moved += changed != line
            line = changed
        if in_delays and re.match(r"\s*\}", line):
            in_delays = False
        kept.append(line)
    if not moved:
        sys.exit(f"port {port} has no delay table")
    return kept, moved


# the buffer that drives the port takes the first read-data bit of the first SRAM instead
def rewired_netlist(text, port):
    sram = re.search(r"^\s*fakeram\w*\s+(\S+)\s*\(\s*\.rd_out\(\{\s*(\S+)\s*,", text, flags=re.M)
    if not sram:
        sys.exit("no SRAM instance with its read data first")
    driver = re.search(r"\.Y\(\s*" + re.escape(port) + r"\s*\)", text)
    if not driver:
        sys.exit(f"no cell drives {port} from its pin Y")
    start = text.rindex(";", 0, driver.start()) + 1
    end = text.index(";", driver.end()) + 1
    statement = text[start:end]
    cell, name = statement.split()[:2]
    if sorted(re.findall(r"\.(\w+)\(", statement)) != ["A", "Y"] or not cell.startswith("BUF"):
        sys.exit(f"{name} ({cell}), which drives {port}, is not a buffer")
    rewired = re.sub(r"\.A\([^()]*\)", lambda match: f".A({sram.group(2)} )", statement)
    return text[:start] + rewired + text[end:], name, sram.group(1), sram.group(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="built slow timing model (Liberty)")
    parser.add_argument("netlist", help="built routed netlist")
    parser.add_argument("table", help="port slacks of the views check on the built views, slow corner")
    parser.add_argument("folder", help="folder for the bad copies")
    parser.add_argument("--port", required=True, help="output whose buffer an SRAM then drives")
    parser.add_argument("--slack", type=float, required=True, help="setup slack of the port at the cells' derate, ps")
    parser.add_argument("--sdc", required=True,
                        help="constraints as the check's session reads them, for the cells' late derate")
    arguments = parser.parse_args()

    # The check's session applies the late derate to the moved delays too.
    derate = late_cell_derate(arguments.sdc)
    shift = (setup_slack(arguments.table, arguments.port) - arguments.slack) / derate
    lines, moved = moved_model(open(arguments.model).read().split("\n"), arguments.port, shift)
    text, buffer, sram, net = rewired_netlist(open(arguments.netlist).read(), arguments.port)

    os.makedirs(arguments.folder, exist_ok=True)
    with open(os.path.join(arguments.folder, "sram.lib"), "w") as handle:
        handle.write("\n".join(lines))
    with open(os.path.join(arguments.folder, "sram.v"), "w") as handle:
        handle.write(text)
    print(f"sram.lib: {moved} lines of delays of {arguments.port} moved by {shift:.2f} ps, "
          f"for {arguments.slack:g} ps of setup slack at a late derate of {derate:g}")
    print(f"sram.v: {buffer}, which drives {arguments.port}, fed by {net} of {sram}")


if __name__ == "__main__":
    main()
