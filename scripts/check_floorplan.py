#!/usr/bin/env python3
"""Hold a placed kvq layout and the layout settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_data  # noqa: E402

DEF_ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                    "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
TURNED = {"W", "E", "FW", "FE"}


class Fault(Exception):
    pass


# settings

def tcl_words(text):
    """Split Tcl text into words, keeping braced groups whole."""
    words = []
    index = 0
    while index < len(text):
        char = text[index]
        if char.isspace():
            index += 1
            continue
        if char == "{":
            depth = 1
            end = index + 1
            while end < len(text) and depth:
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
            if depth:
                raise Fault("unbalanced braces in settings")
            words.append(text[index + 1:end - 1])
            index = end
            continue
        end = index
        while end < len(text) and not text[end].isspace():
            end += 1
        words.append(text[index:end])
        index = end
    return words


def read_settings(path):
    settings = {}
    text = open(path).read()
    lines = text.split("\n")
    statement = ""
    for number, line in enumerate(lines, 1):
        if not statement and (not line.strip() or line.strip().startswith("#")):
            continue
        statement += line + "\n"
        if statement.count("{") != statement.count("}"):
            continue
        words = tcl_words(statement)
        statement = ""
        if len(words) != 3 or words[0] != "set" or "[" in words[2] or "$" in words[2]:
            raise Fault(f"{path}:{number}: not a plain 'set NAME VALUE' line")
        settings[words[1]] = words[2]
    if statement:
        raise Fault(f"{path}: unfinished statement at the end")
    return settings


def read_settings_files(paths):
    """Settings of several files; a name set twice is a fault."""
    settings = {}
    for path in paths:
        for name, value in read_settings(path).items():
            if name in settings:
                raise Fault(f"{path}: setting {name} is set in an earlier file too")
            settings[name] = value
    return settings


def setting(settings, name, kind=str):
    if name not in settings:
        raise Fault(f"setting {name} is missing")
    try:
        return kind(settings[name])
    except ValueError:
        raise Fault(f"setting {name} = {settings[name]!r} is not a {kind.__name__}")


# LEF

def read_lefs(paths):
    masters = {}
    vias = {}
    for path in paths:
        master = None
        via = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"name": words[1], "size": None, "class": None, "pins": {}}
                masters[words[1]] = master
            elif words[0] == "VIA" and len(words) >= 2 and master is None:
                via = words[1]
                vias[via] = set()
            elif master and words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif master and words[0] == "CLASS" and master["class"] is None:
                master["class"] = words[1]
            elif master and words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = None
            elif master and pin and words[0] == "DIRECTION":
                master["pins"][pin] = words[1]
            elif via and words[0] == "LAYER":
                vias[via].add(words[1].rstrip(";"))
            elif words[0] == "END" and len(words) > 1:
                if master and words[1] == master["name"]:
                    master = None
                elif pin and words[1] == pin:
                    pin = None
                elif via and words[1] == via:
                    via = None
    return masters, vias


# DEF

def def_statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def read_def(path):
    text = open(path).read()
    layout = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Fault(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    layout["scale"] = scale
    layout["die"] = tuple(int(value) / scale for value in die.groups())

    layout["rows"] = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        layout["rows"].append((x / scale, y / scale, (x + count * step) / scale))

    layout["components"] = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        layout["components"][words[1]] = {
            "master": words[2],
            "placed": bool(place),
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }

    layout["pins"] = {}
    for statement in def_statements(text, "PINS"):
        name = statement.split()[1]
        special = "+ SPECIAL" in statement
        ports = []
        for port in re.split(r"\+\s+PORT", statement)[1:] or [statement]:
            layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            if not place:
                continue
            px, py = int(place.group(2)), int(place.group(3))
            for layer, x0, y0, x1, y1 in layers:
                ports.append((layer, (px + int(x0)) / scale, (py + int(y0)) / scale,
                              (px + int(x1)) / scale, (py + int(y1)) / scale))
        layout["pins"][name] = {"special": special, "shapes": ports}

    layout["blockages"] = []
    for statement in def_statements(text, "BLOCKAGES"):
        kind = re.match(r"-\s+(LAYER\s+(\S+)|PLACEMENT)", statement)
        for box in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            layer = kind.group(2) if kind and kind.group(2) else "PLACEMENT"
            layout["blockages"].append((layer, *(int(value) / scale for value in box)))

    layout["def_vias"] = {}
    for statement in def_statements(text, "VIAS"):
        name = statement.split()[1]
        layers = set(re.findall(r"\+\s+(?:RECT|POLYGON)\s+(\S+)", statement))
        generated = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
        if generated:
            layers.update(generated.groups())
        layout["def_vias"][name] = layers

    layout["wires"] = []
    layout["connections"] = defaultdict(list)
    for section in ("SPECIALNETS", "NETS"):
        for statement in def_statements(text, section):
            header = re.match(r"-\s+(\S+)", statement)
            net = header.group(1)
            body = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)", statement, maxsplit=1)
            if section == "NETS":
                for comp, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body[0]):
                    layout["connections"][net].append((comp, pin))
            if len(body) > 1:
                read_wires(body[1], net, scale, layout["wires"])
    return layout


def read_wires(text, net, scale, wires):
    for segment in re.split(r"\bNEW\b", text):
        segment = re.sub(r"\bRECT\s*\([^)]*\)", " ", segment)
        words = re.sub(r"\([^)]*\)", " ", segment).split()
        if not words:
            continue
        layer = words[0]
        rest = words[1:]
        width = 0.0
        if rest and rest[0].isdigit():
            width = int(rest[0]) / scale
            rest = rest[1:]
        vias = []
        skip = 0
        for word in rest:
            if skip:
                skip -= 1
            elif word == "+":
                skip = 2
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                skip = 1
            elif word in ("TAPER", "VIRTUAL"):
                continue
            elif not re.match(r"^-?\d+$", word):
                vias.append(word)
        points = []
        last = [None, None]
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
            px = last[0] if x == "*" else int(x) / scale
            py = last[1] if y == "*" else int(y) / scale
            last = [px, py]
            points.append((px, py))
        wires.append({"net": net, "layer": layer, "width": width, "points": points,
                      "via": vias[-1] if vias else None})


# geometry

def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def component_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in TURNED:
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_box(pin):
    """The box around all shapes of a pin (layer left out), or None for an unplaced pin."""
    if not pin["shapes"]:
        return None
    return (min(shape[1] for shape in pin["shapes"]), min(shape[2] for shape in pin["shapes"]),
            max(shape[3] for shape in pin["shapes"]), max(shape[4] for shape in pin["shapes"]))


def wire_boxes(wire):
    half = wire["width"] / 2
    points = wire["points"]
    if len(points) == 1:
        x, y = points[0]
        return [(x - half, y - half, x + half, y + half)]
    boxes = []
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        boxes.append((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
    return boxes


def layer_number(layer):
    match = re.match(r"^[MV](\d+)$", layer)
    return int(match.group(1)) if match else None


# checks

class Checks:
    def __init__(self):
        self.results = []

    def run(self, name, function):
        try:
            faults = function()
        except Fault as fault:
            faults = [str(fault)]
        self.results.append((name, faults))
        state = "FAIL" if faults else "pass"
        print(f"{state}  {name}")
        for fault in faults[:40]:
            print(f"      {fault}")
        if len(faults) > 40:
            print(f"      ... {len(faults) - 40} more")

    def failed(self):
        return [name for name, faults in self.results if faults]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed layout")
    parser.add_argument("--settings", nargs="+", required=True,
                        help="layout settings (Tcl): the shared file, then the part's")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--before-stitch", action="store_true", help="the chains are not stitched yet")
    args = parser.parse_args()

    try:
        settings = read_settings_files(args.settings)
        masters, lef_vias = read_lefs(args.lef)
        layout = read_def(args.layout)
    except (Fault, OSError) as fault:
        print(f"FAIL  reading the inputs\n      {fault}")
        return 1

    missing = sorted({c["master"] for c in layout["components"].values()} - set(masters))
    if missing:
        print(f"FAIL  reading the inputs\n      masters without LEF: {' '.join(missing)}")
        return 1

    margin = setting(settings, "core_margin", float)
    core = (margin, margin,
            margin + setting(settings, "core_sites", int) * setting(settings, "site_width", float),
            margin + setting(settings, "core_rows", int) * setting(settings, "row_height", float))
    keepout = (core[2] - setting(settings, "keepout_width", float),
               core[3] - setting(settings, "keepout_height", float), core[2], core[3])
    die = layout["die"]
    checks = Checks()

    def utilization():
        area = 0.0
        for component in layout["components"].values():
            master = masters[component["master"]]
            if re.match(r"^(FILLER|DECAP)", master["name"]):
                continue
            area += master["size"][0] * master["size"][1]
        placement = [tuple(blockage[1:]) for blockage in layout["blockages"] if blockage[0] == "PLACEMENT"]
        try:
            _, blocked = design_data.keep_out(placement, core)
        except design_data.CheckError as error:
            raise Fault(str(error))
        free = (core[2] - core[0]) * (core[3] - core[1]) - blocked
        percent = 100.0 * area / free
        target = setting(settings, "utilization_target", float)
        tolerance = setting(settings, "utilization_tolerance", float)
        print(f"      utilization {percent:.1f}% of {free:.0f} um2, the core less {blocked:.1f} um2 of keep-out "
              f"(target {target:g} +- {tolerance:g})")
        if abs(percent - target) > tolerance:
            return [f"utilization {percent:.1f}% is outside {target:g} +- {tolerance:g}"]
        return []

    def outline():
        width = die[2] - die[0]
        height = die[3] - die[1]
        area = width * height
        aspect = width / height
        area_low, area_high = (float(word) for word in setting(settings, "die_area_range").split())
        aspect_low, aspect_high = (float(word) for word in setting(settings, "die_aspect_range").split())
        print(f"      die {width:.2f} x {height:.2f} um, {area:.0f} um2, aspect {aspect:.4f}")
        faults = []
        if not area_low <= area <= area_high:
            faults.append(f"die area {area:.0f} um2 is outside {area_low:g} to {area_high:g}")
        if not aspect_low <= aspect <= aspect_high:
            faults.append(f"die aspect {aspect:.4f} is outside {aspect_low:g} to {aspect_high:g}")
        return faults

    def core_and_rows():
        faults = []
        for x0, y, x1 in layout["rows"]:
            if x0 < core[0] - 1e-6 or x1 > core[2] + 1e-6 or y < core[1] - 1e-6 or y > core[3] + 1e-6:
                faults.append(f"row at {x0:.3f} {y:.3f} lies outside the core")
        if not layout["rows"]:
            faults.append("no rows")
        return faults

    def keepout_cells():
        faults = []
        for name, component in layout["components"].items():
            if not component["placed"]:
                continue
            if overlaps(component_box(component, masters), keepout):
                faults.append(f"cell {name} ({component['master']}) in the keep-out")
        return faults

    def keepout_blockages():
        faults = []
        needed = ["PLACEMENT"] + tcl_words(setting(settings, "keepout_layers"))
        for layer in needed:
            covered = any(blockage[0] == layer and blockage[1] <= keepout[0] + 1e-6 and blockage[2] <= keepout[1] + 1e-6
                          and blockage[3] >= keepout[2] - 1e-6 and blockage[4] >= keepout[3] - 1e-6
                          for blockage in layout["blockages"])
            if not covered:
                faults.append(f"no {layer} blockage over the keep-out")
        return faults

    def keepout_wires():
        faults = []
        layers = set(tcl_words(setting(settings, "keepout_layers")))
        for wire in layout["wires"]:
            via_layers = set()
            if wire["via"]:
                via_layers = layout["def_vias"].get(wire["via"]) or lef_vias.get(wire["via"]) or set()
                if not via_layers:
                    faults.append(f"net {wire['net']}: via {wire['via']} of unknown layers")
                    continue
            if not ({wire["layer"]} | via_layers) & layers:
                continue
            for box in wire_boxes(wire):
                if overlaps(box, keepout):
                    faults.append(f"net {wire['net']}: {wire['layer']} wire at {box[0]:.3f} {box[1]:.3f} in the keep-out")
                    break
        for name, pin in layout["pins"].items():
            for layer, *box in pin["shapes"]:
                if layer in layers and overlaps(box, keepout):
                    faults.append(f"pin {name} on {layer} in the keep-out")
        return faults

    def pins():
        faults = []
        sides = tcl_words(setting(settings, "pin_sides"))
        patterns = dict(zip(sides[0::2], (tcl_words(words) for words in sides[1::2])))
        clearance = setting(settings, "pin_corner_clearance", float)
        for name, pin in layout["pins"].items():
            if pin["special"]:
                continue
            plain = name.replace("\\", "")
            wanted = [side for side, names in patterns.items()
                      if any(fnmatch.fnmatchcase(plain, pattern.replace("[", "[[]")) for pattern in names)]
            if len(wanted) != 1:
                faults.append(f"pin {plain}: {len(wanted)} sides in the settings")
                continue
            box = pin_box(pin)
            if box is None:
                faults.append(f"pin {plain} is not placed")
                continue
            x0, y0, x1, y1 = box
            edges = []
            if abs(x0 - die[0]) < 1e-6:
                edges.append("west")
            if abs(x1 - die[2]) < 1e-6:
                edges.append("east")
            if abs(y0 - die[1]) < 1e-6:
                edges.append("south")
            if abs(y1 - die[3]) < 1e-6:
                edges.append("north")
            if edges != [wanted[0]]:
                faults.append(f"pin {plain} on {'/'.join(edges) or 'no edge'}, wanted {wanted[0]}")
            if "north" in edges and x1 > die[2] - clearance:
                faults.append(f"pin {plain} at x {x0:.3f}, within {clearance:g} um of the northeast corner")
            if "east" in edges and y1 > die[3] - clearance:
                faults.append(f"pin {plain} at y {y0:.3f}, within {clearance:g} um of the northeast corner")
        return faults

    def macros():
        faults = []
        words = tcl_words(setting(settings, "macros"))
        allowed = set(tcl_words(setting(settings, "macro_orientations")))
        if len(words) % 6:
            raise Fault("setting macros does not hold six words a macro")
        expected = set()
        for slot, master, pattern, orientation, x, y in zip(*[iter(words)] * 6):
            if orientation not in allowed:
                faults.append(f"macro {slot}: orientation {orientation} in the settings is not one of {sorted(allowed)}")
            found = [name for name, component in layout["components"].items()
                     if component["master"] == master and fnmatch.fnmatchcase(name.replace("\\", ""), pattern)]
            if len(found) != 1:
                faults.append(f"macro {slot}: {len(found)} instances of {master} match {pattern}")
                continue
            name = found[0]
            expected.add(name)
            component = layout["components"][name]
            placed = DEF_ORIENTATIONS.get(component["orient"], component["orient"])
            if placed != orientation:
                faults.append(f"macro {slot} {name}: placed {placed}, settings {orientation}")
            want_x, want_y = core[0] + float(x), core[1] + float(y)
            if component["x"] is None or abs(component["x"] - want_x) > 1e-3 or abs(component["y"] - want_y) > 1e-3:
                faults.append(f"macro {slot} {name}: at {component['x']} {component['y']}, settings {want_x:.3f} {want_y:.3f}")
        for name, component in layout["components"].items():
            if masters[component["master"]]["class"] == "BLOCK":
                placed = DEF_ORIENTATIONS.get(component["orient"], component["orient"])
                if placed not in allowed:
                    faults.append(f"macro {name}: orientation {placed}")
                if name not in expected:
                    faults.append(f"macro {name} has no slot in the settings")
        return faults

    def chains():
        count = setting(settings, "scan_chains", int)
        scan_in = setting(settings, "scan_in_port")
        scan_out = setting(settings, "scan_out_port")
        flops = {name for name, component in layout["components"].items()
                 if component["master"].startswith("SDFH")}
        by_pin = defaultdict(list)
        port_nets = {}
        for net, connections in layout["connections"].items():
            for comp, pin in connections:
                if comp == "PIN":
                    port_nets[pin.replace("\\", "")] = net
                else:
                    by_pin[net].append((comp, pin))
        driven = {}
        for net, connections in layout["connections"].items():
            for comp, pin in connections:
                if comp != "PIN":
                    driven[(comp, pin)] = net

        def follow(net):
            """Chain elements and scan outputs on a net, through buffers and inverters."""
            found, ports, seen, todo = [], [], set(), [net]
            while todo:
                current = todo.pop()
                if current in seen:
                    continue
                seen.add(current)
                for comp, pin in by_pin[current]:
                    master = layout["components"][comp]["master"]
                    if master.startswith("SDFH") and pin == "SI":
                        found.append((comp, "QN"))
                    elif master.startswith("DLL") and pin == "D":
                        found.append((comp, "Q"))
                    elif re.match(r"^(BUF|HB|INV|CKINV|CKBUF)", master) and pin == "A":
                        out = driven.get((comp, "Y"))
                        if out:
                            todo.append(out)
                for port, port_net in port_nets.items():
                    if port_net == current and port.startswith(scan_out + "["):
                        ports.append(port)
            return found, ports

        faults = []
        lengths = []
        visited = set()
        for chain in range(count):
            net = port_nets.get(f"{scan_in}[{chain}]")
            if net is None:
                faults.append(f"chain {chain}: {scan_in}[{chain}] drives nothing")
                continue
            length, latches = 0, 0
            end = None
            for _ in range(len(flops) + count + 10):
                found, ports = follow(net)
                if len(found) > 1:
                    faults.append(f"chain {chain}: forks into {', '.join(comp for comp, _ in found)}")
                    break
                if not found:
                    end = ports
                    break
                comp, out = found[0]
                if comp in visited:
                    faults.append(f"chain {chain}: {comp} is on two chains")
                    break
                visited.add(comp)
                if comp in flops:
                    length += 1
                else:
                    latches += 1
                net = driven.get((comp, out))
                if net is None:
                    faults.append(f"chain {chain}: {comp} {out} drives nothing")
                    break
            if end is not None and end != [f"{scan_out}[{chain}]"]:
                faults.append(f"chain {chain}: ends at {end or 'no scan output'} after {length} flops")
            lengths.append(length)
            print(f"      chain {chain}: {length} flops, {latches} lockup latches")
        if lengths and max(lengths) - min(lengths) > 1:
            faults.append(f"chain lengths {min(lengths)} to {max(lengths)}, more than one apart")
        if flops - visited:
            faults.append(f"{len(flops - visited)} scan flops on no chain")
        return faults

    def layers():
        faults = []
        lowest = layer_number(setting(settings, "lowest_layer"))
        highest = layer_number(setting(settings, "highest_layer"))
        if (lowest, highest) != (1, 7):
            faults.append(f"layers M{lowest} to M{highest} in the settings, M1 to M7 wanted")
        for name in ("signal_layers", "clock_layers"):
            low, high = (layer_number(layer) for layer in setting(settings, name).split("-"))
            if low < lowest or high > highest:
                faults.append(f"{name} {settings[name]} reach beyond M{lowest} to M{highest}")
        for name in ("pin_layer_horizontal", "pin_layer_vertical"):
            number = layer_number(setting(settings, name))
            if not lowest <= number <= highest:
                faults.append(f"{name} {settings[name]} is outside M{lowest} to M{highest}")
        for wire in layout["wires"]:
            number = layer_number(wire["layer"])
            if number is None or number > highest:
                faults.append(f"net {wire['net']}: wire on {wire['layer']}")
                break
        for name, pin in layout["pins"].items():
            for layer, *_ in pin["shapes"]:
                number = layer_number(layer)
                if number is None or number > highest:
                    faults.append(f"pin {name} on {layer}")
        return faults

    checks.run("outline: die area and aspect", outline)
    checks.run("utilization", utilization)
    checks.run("rows inside the core", core_and_rows)
    checks.run("keep-out: no cell", keepout_cells)
    checks.run("keep-out: placement and routing blockages", keepout_blockages)
    checks.run("keep-out: no M1-M4 wire or pin", keepout_wires)
    checks.run("pins: sides and the northeast corner", pins)
    checks.run("macros: slots and orientation", macros)
    if args.before_stitch:
        print("skip  scan chains: not stitched before placement")
    else:
        checks.run("scan chains: count and balance", chains)
    checks.run("routing layers M1 to M7", layers)

    failed = checks.failed()
    print(f"{len(checks.results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
