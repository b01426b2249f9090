#!/usr/bin/env python3
"""Cut a VCD file to a time window: every signal's value at the window's start,
then the changes inside it, with times counted from the start."""

import argparse
import re
import sys

REAL_TYPES = ("real", "realtime")
UNITS = {"s": 1e15, "ms": 1e12, "us": 1e9, "ns": 1e6, "ps": 1e3, "fs": 1.0}


class WindowError(Exception):
    pass


def femtoseconds_per_tick(header):
    match = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", header)
    if not match:
        raise WindowError("no $timescale in the header")
    return int(match.group(1)) * UNITS[match.group(2)]


def change_code(line):
    """The identifier code of a value change line, or None for other lines."""
    if not line:
        return None
    if line[0] in "bBrR":
        parts = line.split()
        if len(parts) != 2:
            raise WindowError(f"unparsed vector change: {line!r}")
        return parts[1]
    if line[0] in "01xXzZ":
        if len(line) < 2:
            raise WindowError(f"unparsed scalar change: {line!r}")
        return line[1:]
    return None


def cut(source, target, from_ns, to_ns):
    if not to_ns > from_ns >= 0:
        raise WindowError(f"empty or negative window {from_ns} to {to_ns} ns")
    header = []
    for line in source:
        header.append(line)
        if "$enddefinitions" in line:
            break
    else:
        raise WindowError("no $enddefinitions")
    # Real variables are left out. The timer does not read them, and its
    # reader takes an identifier that starts with '#' after a real value for a
    # time, and stops.
    declared = [re.match(r"\s*\$var\s+(\S+)\s+\d+\s+(\S+)\s", line) for line in header]
    real_codes = {found.group(2) for found in declared if found and found.group(1) in REAL_TYPES}
    real_codes -= {found.group(2) for found in declared if found and found.group(1) not in REAL_TYPES}
    header = [line for line, found in zip(header, declared) if not (found and found.group(2) in real_codes)]
    text = "".join(header)
    tick = femtoseconds_per_tick(text)
    start = round(from_ns * 1e6 / tick)
    end = round(to_ns * 1e6 / tick)
    codes = set(re.findall(r"\$var\s+\S+\s+\d+\s+(\S+)\s", text))
    if not codes:
        raise WindowError("no $var in the header")

    values = {}
    time = None
    inside = False
    last = None
    changes = 0
    target.write(text)
    for raw in source:
        line = raw.strip()
        if not line:
            continue
        if line[0] == "#":
            try:
                time = int(line[1:])
            except ValueError:
                raise WindowError(f"unparsed time: {line!r}") from None
            # the values at the start include the changes at the start
            if not inside and time > start:
                inside = True
                missing = codes - values.keys()
                if missing:
                    raise WindowError(f"{len(missing)} signals have no value at the window's start")
                target.write("#0\n$dumpvars\n")
                for code, value in values.items():
                    target.write(value + "\n")
                target.write("$end\n")
            if time >= end:
                break
            if inside:
                target.write(f"#{time - start}\n")
            last = time
            continue
        if line.startswith("$"):
            # $dumpvars, $dumpall, $dumpon, $dumpoff, $end and comments carry no time
            continue
        code = change_code(line)
        if code is None:
            raise WindowError(f"unparsed line: {line!r}")
        if time is None:
            raise WindowError("a value change before the first time")
        if code in real_codes:
            continue
        values[code] = line
        if inside:
            target.write(line + "\n")
            changes += 1
    if not inside:
        raise WindowError(f"the file ends at {last} before the window's start {start}")
    if time is None or time < end:
        raise WindowError(f"the file ends at {last}, before the window's end {end}")
    target.write(f"#{end - start}\n")
    return changes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd")
    parser.add_argument("out")
    parser.add_argument("--from-ns", type=float, required=True)
    parser.add_argument("--to-ns", type=float, required=True)
    arguments = parser.parse_args()
    try:
        with open(arguments.vcd) as source, open(arguments.out, "w") as target:
            changes = cut(source, target, arguments.from_ns, arguments.to_ns)
    except (OSError, WindowError) as error:
        sys.exit(f"vcd_window: {error}")
    print(f"{changes} changes from {arguments.from_ns} to {arguments.to_ns} ns")


if __name__ == "__main__":
    main()
