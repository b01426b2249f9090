#!/usr/bin/env python3
"""Give each SRAM output pin of a VCD trace the value changes of the net that it drives.

The simulator writes a macro's read data as one wide vector in the macro's scope.
The timer takes each bit's changes from it, but counts a change to or from an
unknown there as a whole transition, where it counts half on a one-bit variable,
so an SRAM output would toggle more often than the net it drives. Each of those
nets is also in the trace as a one-bit variable under its own name in the block's
scope, which the timer does not match to a pin. The copy declares every output
bit as a one-bit variable with the code of its net and drops the vector.
"""

import argparse
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_data  # noqa: E402

VAR = re.compile(r"^\s*\$var\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)(?:\s+(\[[^\]]*\]))?\s+\$end\s*$")
SCOPE = re.compile(r"^\s*\$scope\s+\S+\s+(\S+)\s+\$end\s*$")


class TraceError(Exception):
    pass


def macro_outputs(netlist_path, top, library=None):
    """Every SRAM instance with the net on each bit of its outputs, as {instance: {pin: net}}."""
    library = library or design_data.CellLibrary(design_data.kit_liberty_files())
    netlist = design_data.Netlist([netlist_path], top=top, separator=".")
    outputs = {}
    for instance, (cell, pins) in netlist.instances.items():
        if not cell.startswith("fakeram"):
            continue
        entry = library.get(cell)
        if entry is None:
            raise TraceError(f"no Liberty view of {cell} ({instance})")
        outputs[instance] = {pin: net for pin, net in pins.items()
                             if entry.direction(pin) == "output" and not net.startswith("<const")}
    return outputs


def unescaped(name):
    return name[1:] if name.startswith("\\") else name


def bit_order(pin):
    found = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
    return (found.group(1), int(found.group(2))) if found else (pin, -1)


def rewrite(source, target, scope, outputs):
    """Copy source to target with the SRAM outputs declared bit by bit.

    Returns the count of output pins given their net's changes and the count left
    without any, which the timer will then seed with its default activity."""
    scope_path = [part for part in scope.split("/") if part]
    stack = []
    header = []
    net_codes = {}
    buses = {}
    # Real variables are left out: the timer does not read them, and its
    # reader takes an identifier that starts with '#' after a real value for a
    # time, and stops.
    real_lines = []
    real_codes = set()
    with open(source) as handle:
        for line in handle:
            header.append(line)
            if "$enddefinitions" in line:
                break
            found = SCOPE.match(line)
            if found:
                stack.append(unescaped(found.group(1)))
                continue
            if line.strip().startswith("$upscope"):
                if not stack:
                    raise TraceError(f"{source}: $upscope outside any scope")
                stack.pop()
                continue
            found = VAR.match(line)
            if not found:
                if line.strip().startswith("$var"):
                    raise TraceError(f"{source}: unparsed line {line.strip()!r}")
                continue
            kind, width, code, name, bits = found.groups()
            if kind in ("real", "realtime"):
                real_lines.append(len(header) - 1)
                real_codes.add(code)
                continue
            name = unescaped(name)
            if stack == scope_path and width == "1":
                net_codes[name + (bits or "")] = code
            elif len(stack) == len(scope_path) + 1 and stack[:-1] == scope_path and stack[-1] in outputs:
                buses.setdefault(stack[-1], {})[name] = len(header) - 1
        else:
            raise TraceError(f"{source}: no $enddefinitions")

        given = 0
        missing = 0
        replaced = {}
        for instance, pins in sorted(outputs.items()):
            declared = buses.get(instance, {})
            for pin in pins:
                if pin.split("[")[0] not in declared:
                    missing += 1
            for bus, index in declared.items():
                lines = []
                for pin in sorted(pins, key=bit_order):
                    if pin.split("[")[0] != bus:
                        continue
                    code = net_codes.get(pins[pin])
                    if code is None:
                        missing += 1
                        continue
                    lines.append(f"$var wire 1 {code} {pin} $end\n")
                    given += 1
                if lines or any(pin.split("[")[0] == bus for pin in pins):
                    replaced[index] = "".join(lines)
        for index in real_lines:
            replaced[index] = ""
        with open(target, "w") as output:
            for index, line in enumerate(header):
                output.write(replaced.get(index, line))
            if not real_codes:
                shutil.copyfileobj(handle, output, 1 << 22)
            else:
                for line in handle:
                    if line[:1] not in "rR" or line.split()[-1] not in real_codes:
                        output.write(line)
    return given, missing


def read_origins(text):
    """The counts that activity_origins.tcl prints, or None where they are missing."""
    pins = {origin: int(count) for origin, count in re.findall(r"^ACTIVITY pins (\w+) (\d+)$", text, re.M)}
    macros = re.search(r"^ACTIVITY sram_macros (\d+)$", text, re.M)
    unequal = re.search(r"^ACTIVITY sram_unequal (\d+)$", text, re.M)
    if not pins or not macros or not unequal:
        return None
    found = {"pins": pins, "macros": int(macros.group(1)), "unequal": int(unequal.group(1))}
    for kind in ("outputs", "loads"):
        found[kind] = {origin: int(count) for origin, count in
                       re.findall(rf"^ACTIVITY sram_{kind} (\w+) (\d+)$", text, re.M)}
    return found


def traced_share(origins, traced):
    """Percent of pins whose activity came from the trace; clock pins take the clock's, constants none."""
    counted = sum(count for origin, count in origins["pins"].items() if origin not in ("clock", "constant"))
    return 100.0 * origins["pins"].get(traced, 0) / counted if counted else 0.0


def untraced(origins, traced, macros):
    """Problems with the SRAM outputs and the inputs on their nets, which must all take the trace's activity."""
    problems = []
    if origins["macros"] != macros:
        problems.append(f"the timer finds {origins['macros']} SRAMs, the netlist {macros}")
    if macros and not origins["outputs"]:
        problems.append("the timer reports no SRAM output pins")
    for kind, label in (("outputs", "SRAM output pins"), ("loads", "cell inputs on SRAM outputs")):
        left = sum(count for origin, count in origins[kind].items() if origin != traced)
        if left:
            problems.append(f"{left} of {sum(origins[kind].values())} {label} take no activity from the trace")
    if origins["unequal"]:
        problems.append(f"{origins['unequal']} SRAM output pins toggle otherwise than the inputs on their nets")
    return problems


def describe(origins):
    return "; ".join(kind + " " + (", ".join(f"{origin} {count}" for origin, count in sorted(origins[kind].items()))
                                   or "none") for kind in ("pins", "outputs", "loads"))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", default="kvq")
    parser.add_argument("--scope", default="kvq_tb/dut", help="the block's instance in the trace")
    arguments = parser.parse_args()
    try:
        outputs = macro_outputs(arguments.netlist, arguments.top)
        given, missing = rewrite(arguments.source, arguments.target, arguments.scope, outputs)
    except (TraceError, design_data.CheckError, OSError) as error:
        print(f"error: {error}")
        return 2
    print(f"{given} output pins of {len(outputs)} SRAMs take their nets' changes, {missing} find none")
    return 0 if not missing else 1


if __name__ == "__main__":
    sys.exit(main())
