#!/usr/bin/env python3
"""Copy the routes of the planned nets from the router's scratch layout into the mapped layout."""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"splice: {message}")


def section(lines, name):
    start = next((i for i, line in enumerate(lines) if re.match(rf"{name}\s+\d+\s*;", line)), None)
    if start is None:
        fail(f"no {name} section")
    end = next((i for i in range(start, len(lines)) if lines[i].strip() == f"END {name}"), None)
    if end is None:
        fail(f"{name} section without its end")
    return start, end


def entries(lines, name):
    start, end = section(lines, name)
    found = {}
    current = None
    for index in range(start + 1, end):
        line = lines[index]
        if line.startswith("    - "):
            if current is not None:
                fail(f"{name}: entry {current[0]} has no closing ';'")
            current = (line.split()[1], index)
        elif current is None:
            fail(f"{name}: line {index + 1} outside an entry: {line.strip()}")
        if current is not None and line.rstrip().endswith(";"):
            found[current[0]] = (current[1], index + 1)
            current = None
    if current is not None:
        fail(f"{name}: entry {current[0]} has no closing ';'")
    return found


def connections(block):
    head = " ".join(block).split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--start", required=True, help="release 1.2's final DEF")
parser.add_argument("--layout", required=True, help="the mapped DEF, planned nets without wires")
parser.add_argument("--routes", required=True, help="the scratch session's routed DEF")
parser.add_argument("--plan", required=True, help="the route plan")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

start = open(arguments.start).read().split("\n")
layout = open(arguments.layout).read().split("\n")
routes = open(arguments.routes).read().split("\n")
planned = [line.split()[0] for line in open(arguments.plan) if line.strip() and not line.startswith("#")]

# every cell as in release 1.2: master, place and orientation
first, last = section(start, "COMPONENTS")
mapped_first, mapped_last = section(layout, "COMPONENTS")
if start[first:last + 1] != layout[mapped_first:mapped_last + 1]:
    before = set(start[first:last + 1])
    after = set(layout[mapped_first:mapped_last + 1])
    differ = sorted(after - before)[:10] + sorted(before - after)[:10]
    fail("the cells differ from release 1.2's:\n" + "\n".join(differ))

# the planned nets' entries from the scratch layout
layout_nets = entries(layout, "NETS")
route_nets = entries(routes, "NETS")
replaced = {}
used_vias = set()
for name in planned:
    for source, table in (("mapped", layout_nets), ("scratch", route_nets)):
        if name not in table:
            fail(f"planned net {name} is not in the {source} layout")
    old = layout[slice(*layout_nets[name])]
    new = routes[slice(*route_nets[name])]
    if connections(old) != connections(new):
        fail(f"net {name} joins other pins in the scratch layout")
    if len(connections(new)) > 1 and "ROUTED" not in " ".join(new):
        fail(f"net {name} has no route in the scratch layout")
    replaced[layout_nets[name][0]] = (layout_nets[name][1], new)
    used_vias.update(" ".join(new).split())

# vias that the router made for them
layout_vias = entries(layout, "VIAS")
route_vias = entries(routes, "VIAS")
added_vias = [name for name in sorted(used_vias) if name in route_vias and name not in layout_vias]
for name in sorted(used_vias & set(route_vias) & set(layout_vias)):
    if layout[slice(*layout_vias[name])] != routes[slice(*route_vias[name])]:
        fail(f"via {name} differs between the layouts")

out = []
index = 0
vias_first, vias_last = section(layout, "VIAS")
while index < len(layout):
    if index in replaced:
        end, new = replaced[index]
        out.extend(new)
        index = end
        continue
    line = layout[index]
    if index == vias_first and added_vias:
        count = int(line.split()[1]) + len(added_vias)
        out.append(f"VIAS {count} ;")
    elif index == vias_last and added_vias:
        for name in added_vias:
            out.extend(routes[slice(*route_vias[name])])
        out.append(line)
    else:
        out.append(line)
    index += 1

with open(arguments.out, "w") as handle:
    handle.write("\n".join(out))
print(f"splice: {len(replaced)} planned nets routed, {len(added_vias)} vias added, cells as in release 1.2")
