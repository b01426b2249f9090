#!/usr/bin/env python3
"""The full-load window in which ingest runs at the part's sustained rate, found from the beats that a trace's
stream port accepts."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from vcd_window import WindowError, change_code, femtoseconds_per_tick  # noqa: E402

GROUP_BEATS = 1024
LAST_GROUP = 4
PORTS = ("clk", "rst_n", "kv_tvalid", "kv_tready")


class Close:
    """The edge that accepts a group's last beat, and the clk fall after it."""

    def __init__(self, edge, time):
        self.edge = edge
        self.time = time
        self.fall = None


def read_header(source, scope):
    path = [part for part in scope.split("/") if part]
    lines = []
    for line in source:
        lines.append(line)
        if "$enddefinitions" in line:
            break
    else:
        raise WindowError("no $enddefinitions")
    tick = femtoseconds_per_tick("".join(lines))
    tokens = " ".join(lines).split()

    codes = {}
    stack = []
    position = 0
    while position < len(tokens) and tokens[position] != "$enddefinitions":
        keyword = tokens[position]
        try:
            end = tokens.index("$end", position + 1)
        except ValueError:
            raise WindowError(f"{keyword} without $end") from None
        fields = tokens[position + 1:end]
        if keyword == "$scope" and len(fields) >= 2:
            stack.append(fields[1])
        elif keyword == "$upscope":
            if not stack:
                raise WindowError("$upscope outside any scope")
            stack.pop()
        elif keyword == "$var" and len(fields) >= 4 and stack == path:
            codes.setdefault(fields[3], fields[2])
        position = end + 1
    codes = {name: code for name, code in codes.items() if name in PORTS}
    missing = [name for name in PORTS if name not in codes]
    if missing:
        raise WindowError(f"no {' '.join(missing)} in scope {scope}")
    return tick, codes


def read_closes(source, scope, group_beats=GROUP_BEATS):
    """Each group's close, with kv_tvalid, kv_tready and rst_n taken at a rising clk edge as they stood before it.

    Returns the femtoseconds of a tick, the closes in order and the count of accepted beats."""
    tick, codes = read_header(source, scope)
    clk = codes["clk"]
    value = dict.fromkeys(codes.values(), "x")
    before = dict(value)
    time = 0
    edges = 0
    beats = 0
    closes = []
    waiting = None

    def step():
        nonlocal edges, beats, waiting
        if before[clk] == "0" and value[clk] == "1":
            edges += 1
            if (before[codes["rst_n"]] == "1" and before[codes["kv_tvalid"]] == "1"
                    and before[codes["kv_tready"]] == "1"):
                beats += 1
                if beats % group_beats == 0:
                    waiting = Close(edges, time)
                    closes.append(waiting)
        elif before[clk] == "1" and value[clk] == "0" and waiting is not None:
            waiting.fall = time
            waiting = None

    for raw in source:
        line = raw.strip()
        if line.startswith("#"):
            step()
            try:
                time = int(line[1:])
            except ValueError:
                raise WindowError(f"unparsed time: {line!r}") from None
            before.update(value)
            continue
        code = change_code(line)
        if code in value:
            value[code] = line.split()[0][-1].lower() if line[0] in "bBrR" else line[0].lower()
    step()
    return tick, closes, beats


def choose(closes, lanes, group_beats=GROUP_BEATS, last_group=LAST_GROUP):
    """From the close before the first group after group 0 that fills in at least the sustained cycles, to the
    close of the last group; only the last group's fill when none does.

    Returns a dict of the window's groups, edges, beats and per mille, with the groups in it that filled faster."""
    if len(closes) <= last_group:
        raise WindowError(f"the trace closes {len(closes)} groups, {last_group + 1} are needed")
    if closes[last_group].fall is None:
        raise WindowError(f"no clk fall after the close of group {last_group}")
    cycles = [None] + [closes[group].edge - closes[group - 1].edge for group in range(1, last_group + 1)]
    first = next((group for group in range(1, last_group + 1) if lanes * cycles[group] >= group_beats * 8),
                 last_group)
    span = closes[last_group].edge - closes[first - 1].edge
    beats = (last_group - first + 1) * group_beats
    return {
        "first_group": first,
        "last_group": last_group,
        "from_fall": closes[first - 1].fall,
        "to_fall": closes[last_group].fall,
        "cycles": span,
        "beats": beats,
        "permille": 1000.0 * beats / span,
        "sustained_permille": 1000.0 * lanes / 8,
        "group_cycles": cycles[1:],
        "faster": [group for group in range(first, last_group + 1) if lanes * cycles[group] < group_beats * 8],
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd")
    parser.add_argument("--scope", default="kvq_tb/dut")
    parser.add_argument("--lanes", type=int, default=8)
    arguments = parser.parse_args()
    try:
        with open(arguments.vcd) as source:
            tick, closes, beats = read_closes(source, arguments.scope)
        window = choose(closes, arguments.lanes)
    except (OSError, WindowError) as error:
        sys.exit(f"sustained_window: {error}")
    print(f"{beats} beats accepted")
    print("group  close edge  close ns  cycles after the last")
    for group, close in enumerate(closes):
        after = close.edge - closes[group - 1].edge if group else ""
        print(f"{group:5d}  {close.edge:10d}  {close.time * tick / 1e6:8g}  {after}")
    print(f"window: groups {window['first_group']} to {window['last_group']} filling, "
          f"{window['from_fall'] * tick / 1e6:g} to {window['to_fall'] * tick / 1e6:g} ns, {window['beats']} beats "
          f"in {window['cycles']} cycles, {window['permille']:.1f} per mille")


if __name__ == "__main__":
    main()
