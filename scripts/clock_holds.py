#!/usr/bin/env python3
"""Clock edges on which each flop of a gate-level activity file keeps its value, by RTL register.

The flops and clock gates are found by their pins in the activity file (a
flop's scope holds CLK, D, QN, SE and SI, a clock gate's CLK, ENA and GCLK). A
flop's next value on a rising edge is SI when SE is high and D otherwise, taken
from the values before the edge's time step, which in a zero-delay run are the
values that the flop samples. An edge holds when the next value equals the
output it already has."""

import argparse
import collections
import json
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("vcd", help="activity file of the gate-level bench run, already cut to the window")
parser.add_argument("--scope", default="kvq_tb.dut", help="the block's instance, dotted")
parser.add_argument("--clock", default="clk", help="the clock whose rising edges count the cycles")
parser.add_argument("--instances", help="the timer's per-instance power report, to price the edges")
parser.add_argument("--json", help="write every register's figures here")
parser.add_argument("--top", type=int, default=30, help="registers to print")
arguments = parser.parse_args()

FLOP_PINS = ("CLK", "D", "QN", "SE", "SI")
GATE_PINS = ("CLK", "ENA", "GCLK")


def fail(message):
    print(f"clock_holds: {message}", file=sys.stderr)
    sys.exit(2)


# header: each cell scope's pins under the block
scope_prefix = arguments.scope.split(".")
cells = collections.defaultdict(dict)
ports = {}
path = []
with open(arguments.vcd, "rb") as handle:
    for raw in handle:
        line = raw.decode("utf-8", "replace").strip()
        if line.startswith("$scope"):
            path.append(line.split()[2])
        elif line.startswith("$upscope"):
            path.pop()
        elif line.startswith("$var"):
            fields = line.split()
            if path[:len(scope_prefix)] != scope_prefix:
                continue
            if len(path) == len(scope_prefix):
                ports[fields[4]] = fields[3]
            elif len(path) == len(scope_prefix) + 1 and fields[2] == "1":
                cells[path[-1]][fields[4]] = fields[3]
        elif line.startswith("$enddefinitions"):
            break
    header_end = handle.tell()

flops = {name: pins for name, pins in cells.items() if all(pin in pins for pin in FLOP_PINS)}
gates = {name: pins for name, pins in cells.items() if all(pin in pins for pin in GATE_PINS)}
if not flops:
    fail(f"no flop scopes under {arguments.scope}")
if arguments.clock not in ports:
    fail(f"no port {arguments.clock} under {arguments.scope}")

flop_names = sorted(flops)
by_clock = collections.defaultdict(list)
for index, name in enumerate(flop_names):
    by_clock[flops[name]["CLK"]].append(index)
gate_names = sorted(gates)
gate_by_clock = collections.defaultdict(list)
for index, name in enumerate(gate_names):
    gate_by_clock[gates[name]["GCLK"]].append(index)

wanted = set(by_clock) | set(gate_by_clock) | {ports[arguments.clock]}
for pins in flops.values():
    wanted.update(pins[pin] for pin in FLOP_PINS)
for pins in gates.values():
    wanted.add(pins["ENA"])

value = dict.fromkeys(wanted, "x")
edges = [0] * len(flop_names)
holds = [0] * len(flop_names)
unknown = [0] * len(flop_names)
data_changes = [0] * len(flop_names)
gate_edges = [0] * len(gate_names)
cycles = 0
clock_code = ports[arguments.clock]
flop_d = [flops[name]["D"] for name in flop_names]
flop_qn = [flops[name]["QN"] for name in flop_names]
flop_se = [flops[name]["SE"] for name in flop_names]
flop_si = [flops[name]["SI"] for name in flop_names]
d_readers = collections.defaultdict(list)
for index, code in enumerate(flop_d):
    d_readers[code].append(index)


def register(name):
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


# A register's edge holds as a word when every flop of it that has an edge in
# that time step keeps its value; only those edges can go to a finer enable.
register_names = sorted({register(name) for name in flop_names})
register_index = {name: index for index, name in enumerate(register_names)}
register_of = [register_index[register(name)] for name in flop_names]
word_edges = [0] * len(register_names)
word_holds = [0] * len(register_names)
word_hold_flop_edges = [0] * len(register_names)


def settle(changes):
    global cycles
    step = {}
    for code, new in changes.items():
        if value[code] == "0" and new == "1":
            if code == clock_code:
                cycles += 1
            for index in by_clock.get(code, ()):
                edges[index] += 1
                counts = step.setdefault(register_of[index], [0, 0])
                counts[0] += 1
                select = value[flop_se[index]]
                sampled = value[flop_si[index]] if select == "1" else value[flop_d[index]]
                output = value[flop_qn[index]]
                if select not in "01" or sampled not in "01" or output not in "01":
                    unknown[index] += 1
                elif sampled != output:
                    holds[index] += 1
                    counts[1] += 1
            for index in gate_by_clock.get(code, ()):
                gate_edges[index] += 1
        if value[code] != new:
            for index in d_readers.get(code, ()):
                data_changes[index] += 1
    for group, (count, held) in step.items():
        word_edges[group] += 1
        if held == count:
            word_holds[group] += 1
            word_hold_flop_edges[group] += count
    value.update(changes)


# value changes, one time step at a time
changes = {}
started = False
with open(arguments.vcd, "rb") as handle:
    handle.seek(header_end)
    for raw in handle:
        first = raw[:1]
        if first == b"#":
            if started:
                settle(changes)
            changes = {}
            started = True
        elif first in b"01xzXZ":
            code = raw[1:].strip().decode()
            if code in value:
                changes[code] = raw[:1].decode().lower()
        elif first == b"$":
            continue
settle(changes)
if cycles == 0:
    fail(f"no rising edge of {arguments.clock} in the file")

# the timer's per-instance power, to price an edge
power = {}
if arguments.instances:
    pattern = re.compile(r"^\s*([-+.eE\d]+)\s+([-+.eE\d]+)\s+([-+.eE\d]+)\s+([-+.eE\d]+)\s+(\S+)\s*$")
    for line in open(arguments.instances):
        found = pattern.match(line)
        if found:
            power[found.group(5).replace("\\", "")] = tuple(float(found.group(k)) for k in range(1, 5))
    if not power:
        fail(f"no instance rows in {arguments.instances}")

# Fit each flop's internal power as a cost per edge and a cost per captured
# change; the holding edges are then priced at the cost per edge.
cost_edge = cost_change = None
if power:
    sums = [[0.0, 0.0, 0.0], [0.0, 0.0, 0.0]]
    for index, name in enumerate(flop_names):
        if name not in power:
            fail(f"flop {name} not in the power report")
        rate_edge = edges[index] / cycles
        rate_change = (edges[index] - holds[index] - unknown[index]) / cycles
        internal = power[name][0]
        sums[0][0] += rate_edge * rate_edge
        sums[0][1] += rate_edge * rate_change
        sums[1][1] += rate_change * rate_change
        sums[0][2] += rate_edge * internal
        sums[1][2] += rate_change * internal
    sums[1][0] = sums[0][1]
    determinant = sums[0][0] * sums[1][1] - sums[0][1] * sums[1][0]
    if determinant == 0:
        fail("the flops' rates leave the fit undecided")
    cost_edge = (sums[0][2] * sums[1][1] - sums[0][1] * sums[1][2]) / determinant
    cost_change = (sums[0][0] * sums[1][2] - sums[1][0] * sums[0][2]) / determinant


groups = collections.OrderedDict()
for index, name in enumerate(flop_names):
    entry = groups.setdefault(register(name), {"flops": 0, "edges": 0, "holds": 0, "unknown": 0,
                                               "data_changes": 0, "internal_mw": 0.0})
    entry["flops"] += 1
    entry["edges"] += edges[index]
    entry["holds"] += holds[index]
    entry["unknown"] += unknown[index]
    entry["data_changes"] += data_changes[index]
    if name in power:
        entry["internal_mw"] += power[name][0] * 1e3
for name, entry in groups.items():
    group = register_index[name]
    entry["word_edges"] = word_edges[group]
    entry["word_holds"] = word_holds[group]
    entry["word_hold_flop_edges"] = word_hold_flop_edges[group]
    entry["word_hold_share"] = word_holds[group] / word_edges[group] if word_edges[group] else 0.0
    entry["word_hold_mw"] = word_hold_flop_edges[group] / cycles * cost_edge * 1e3 if cost_edge is not None else None
    entry["edges_per_cycle"] = entry["edges"] / cycles / entry["flops"]
    entry["hold_share"] = entry["holds"] / entry["edges"] if entry["edges"] else 0.0
    entry["hold_mw"] = entry["holds"] / cycles * cost_edge * 1e3 if cost_edge is not None else None

total_edges = sum(edges)
total_holds = sum(holds)
print(f"cycles {cycles}, flops {len(flop_names)}, clock gates {len(gate_names)}")
print(f"edges {total_edges} ({total_edges / cycles:.1f} a cycle), holding {total_holds} "
      f"({100 * total_holds / max(total_edges, 1):.1f}%), unknown {sum(unknown)}")
if cost_edge is not None:
    print(f"fit: {cost_edge * 1e6:.3f} uW a flop for one edge a cycle, "
          f"{cost_change * 1e6:.3f} uW more for one captured change a cycle")
    print(f"holding edges at that price {total_holds / cycles * cost_edge * 1e3:.3f} mW, "
          f"of them on whole-word holds {sum(word_hold_flop_edges) / cycles * cost_edge * 1e3:.3f} mW")

def price(figure):
    return f"{figure:7.3f}" if figure is not None else "      -"


# registers by the edges on which the whole word holds, then by module with
# the generate indices folded
ranked = sorted(groups.items(), key=lambda item: -item[1]["word_hold_flop_edges"])
print(f"{'register':56s} {'flops':>5s} {'edges/cyc':>9s} {'bit hold%':>9s} {'mW':>7s} {'word hold%':>10s} {'mW':>7s}")
for name, entry in ranked[:arguments.top]:
    print(f"{name:56s} {entry['flops']:5d} {entry['edges_per_cycle']:9.3f} {100 * entry['hold_share']:9.1f} "
          f"{price(entry['hold_mw'])} {100 * entry['word_hold_share']:10.1f} {price(entry['word_hold_mw'])}")
folded = collections.OrderedDict()
for name, entry in groups.items():
    key = re.sub(r"\[\d+\]", "[*]", name)
    total = folded.setdefault(key, {"flops": 0, "edges": 0, "holds": 0, "word_hold_flop_edges": 0})
    for field in total:
        total[field] += entry[field]
print()
print(f"{'register, generate indices folded':56s} {'flops':>5s} {'edges/cyc':>9s} {'bit hold%':>9s} {'mW':>7s} {'word hold mW':>12s}")
for name, total in sorted(folded.items(), key=lambda item: -item[1]["word_hold_flop_edges"])[:arguments.top]:
    bit_mw = total["holds"] / cycles * cost_edge * 1e3 if cost_edge is not None else None
    word_mw = total["word_hold_flop_edges"] / cycles * cost_edge * 1e3 if cost_edge is not None else None
    print(f"{name:56s} {total['flops']:5d} {total['edges'] / cycles / total['flops']:9.3f} "
          f"{100 * total['holds'] / max(total['edges'], 1):9.1f} {price(bit_mw)} {price(word_mw):>12s}")
if arguments.json:
    with open(arguments.json, "w") as handle:
        json.dump({"cycles": cycles, "cost_edge_w": cost_edge, "cost_change_w": cost_change,
                   "registers": groups,
                   "gates": {name: {"edges": gate_edges[index], "clock": gates[name]["CLK"]}
                             for index, name in enumerate(gate_names)}}, handle, indent=1)
