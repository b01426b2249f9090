#!/usr/bin/env python3
"""Logic difference between a resynthesized netlist and a routed one.

Both netlists are simulated from the same random values of their registers,
ports and macro outputs. Every register input, clock-gate enable, macro input
and output port whose value differs, or that is new, gets the fan-in cone that
synthesis gave it, copied as new cells up to the registers and ports that both
netlists share. The result is a Tcl file of cells, nets and reconnections for
the ECO stage. The comparison is by simulation only; the sign-off equivalence
check proves the patched layout against the new netlist.
"""

import argparse
import fnmatch
import gzip
import random
import re
import sys

# one word a bias: wide AND and OR terms fire too
BIASES = [0.5, 0.5, 0.5, 0.5, 0.1, 0.9, 0.02, 0.98]
WORD = 1024


def fail(message):
    print(f"logic_patch: {message}", file=sys.stderr)
    sys.exit(1)


# Liberty: pin directions and functions

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = block_at(text, match.end() - 1)
            cell = {"inputs": [], "outputs": {}, "kind": "comb"}
            if re.search(r"\bff\s*\(", body):
                cell["kind"] = "flop"
            elif re.search(r"\blatch\s*\(", body):
                cell["kind"] = "latch"
            elif "clock_gating_integrated_cell" in body:
                cell["kind"] = "gate"
            for pin in re.finditer(r"\n\s*(?:pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
                pin_body = block_at(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
                elif direction.group(1) == "output":
                    function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            cells[name] = cell
    return cells


def block_at(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    fail("unbalanced Liberty group")


def compile_function(text):
    """Liberty function to a Python expression over words w['PIN']."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_unary()})"
        return left

    def parse_unary():
        if peek() == "!":
            take()
            value = f"(~{parse_unary()} & m)"
        elif peek() == "(":
            take()
            value = parse_or()
            if take() != ")":
                fail(f"bad function {text}")
        else:
            token = take()
            if token == "0":
                value = "0"
            elif token == "1":
                value = "m"
            else:
                value = f"w['{token}']"
        while peek() == "'":
            take()
            value = f"(~{value} & m)"
        return value

    expression = parse_or()
    if position != len(tokens):
        fail(f"bad function {text}")
    return eval(f"lambda w, m: {expression}")


# structural Verilog

def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+\S+\s*\((.*?)\);(.*)\bendmodule", text, re.S)
    if not module:
        fail(f"{path}: no module")
    body = module.group(2)
    ports = {}
    instances = {}
    for statement in split_statements(body):
        head = re.match(r"(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, re.S)
        if head:
            for name in re.split(r"\s*,\s*", head.group(5).strip()):
                name = clean(name)
                if head.group(2):
                    high, low = int(head.group(3)), int(head.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = head.group(1)
                else:
                    ports[name] = head.group(1)
            continue
        if re.match(r"(wire|reg|supply0|supply1)\b", statement):
            continue
        if statement.startswith("assign"):
            fail(f"{path}: assign statements are not read: {statement[:60]}")
        cell = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not cell:
            fail(f"{path}: unread statement {statement[:60]}")
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)", cell.group(3)):
            value = value.strip()
            if value.startswith("{"):
                bits = [clean(item) for item in split_list(value[1:-1])]
                for index, net in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = net
            elif value:
                pins[pin] = clean(value)
        instances[clean(cell.group(2))] = (cell.group(1), pins)
    return ports, instances


def split_statements(body):
    statements = []
    current = []
    escaped = False
    for char in body:
        if escaped:
            current.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
            current.append(char)
            continue
        if char == ";":
            statement = "".join(current).strip()
            if statement:
                statements.append(statement)
            current = []
        else:
            current.append(char)
    return statements


def split_list(text):
    items = []
    current = ""
    escaped = False
    for char in text:
        if escaped:
            current += char
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
            current += char
        elif char == ",":
            items.append(current)
            current = ""
        else:
            current += char
    items.append(current)
    return [item.strip() for item in items if item.strip()]


def clean(name):
    """A Verilog name as the layout's database holds it: an escaped name keeps
    its brackets escaped, a bit of a port bus does not."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


# one netlist as drivers, loads and boundary

class Netlist:
    def __init__(self, path, library, macros):
        self.ports, self.instances = read_netlist(path)
        self.library = library
        self.driver = {}
        self.loads = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads.setdefault(port, []).append(("port", port, None))
        for value in ("1'b0", "1'b1"):
            self.driver[value] = ("const", value)
        for name, (master, pins) in self.instances.items():
            kind = self.kind(master, macros)
            for pin, net in pins.items():
                if self.is_output(master, pin, kind):
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = ("cell", name, pin)
                else:
                    self.loads.setdefault(net, []).append(("cell", name, pin))

    def kind(self, master, macros):
        if master in macros:
            return "macro"
        if master not in self.library:
            fail(f"no Liberty cell {master}")
        return self.library[master]["kind"]

    def is_output(self, master, pin, kind):
        if kind == "macro":
            return pin.split("[")[0] in self.library[master]["outputs"]
        return pin in self.library[master]["outputs"]

    def cell_kind(self, name, macros):
        return self.kind(self.instances[name][0], macros)


def boundary_key(netlist, net, macros):
    """Name of the value a boundary net carries, or None for logic."""
    source = netlist.driver.get(net)
    if source is None:
        fail(f"net {net} has no driver")
    if source[0] == "port":
        return ("port", source[1])
    if source[0] == "const":
        return ("tie", "TIEHI" if source[1] == "1'b1" else "TIELO")
    name, pin = source[1], source[2]
    master = netlist.instances[name][0]
    kind = netlist.kind(master, macros)
    if kind == "flop":
        if pin != "QN":
            fail(f"{name}: flop output {pin} (only QN is read)")
        return ("flop", name)
    if kind in ("latch", "gate", "macro"):
        return (kind, name, pin)
    if not netlist.library[master]["inputs"]:
        return ("tie", master.split("_")[0])
    return None


def compare_points(netlist, macros):
    """Inputs that are judged: register and gate data, macro inputs, outputs."""
    points = {}
    for name, (master, pins) in netlist.instances.items():
        kind = netlist.kind(master, macros)
        if kind == "flop":
            points[("flop", name)] = pins.get("D")
        elif kind == "gate":
            points[("gate", name)] = pins.get("ENA")
        elif kind == "macro":
            for pin, net in pins.items():
                if not netlist.is_output(master, pin, kind):
                    points[("macro", name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            points[("port", port)] = port
    return points


class Simulator:
    def __init__(self, netlist, library, macros, values, held):
        self.netlist = netlist
        self.library = library
        self.macros = macros
        self.values = values
        self.held = held
        self.functions = {}
        self.cache = {}

    def net(self, net):
        if net in self.cache:
            return self.cache[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.cache:
                stack.pop()
                continue
            key = boundary_key(self.netlist, current, self.macros)
            if key is not None:
                self.cache[current] = self.boundary(key)
                stack.pop()
                continue
            _, name, pin = self.netlist.driver[current]
            master, pins = self.netlist.instances[name]
            missing = [pins[i] for i in self.library[master]["inputs"] if pins.get(i) not in self.cache]
            if any(net_name is None for net_name in missing):
                fail(f"{name}: an input is open")
            if missing:
                if len(stack) > 200000:
                    fail("combinational loop")
                stack.extend(missing)
                continue
            words = {i: self.cache[pins[i]] for i in self.library[master]["inputs"]}
            function = self.function(master, pin)
            self.cache[current] = function(words, MASK)
            stack.pop()
        return self.cache[net]

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            text = self.library[master]["outputs"][pin]
            if text is None:
                fail(f"{master}/{pin} has no function")
            self.functions[key] = compile_function(text)
        return self.functions[key]

    def boundary(self, key):
        if key[0] == "flop":
            return ~self.values.value(key) & MASK
        if key[0] == "port" and key[1] in self.held:
            return MASK if self.held[key[1]] else 0
        if key[0] == "tie":
            return MASK if key[1].startswith("TIEHI") else 0
        return self.values.value(key)


class RandomValues:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.words = {}

    def value(self, key):
        if key not in self.words:
            word = 0
            for index, bias in enumerate(BIASES):
                bits = 0
                for bit in range(WORD):
                    if self.random.random() < bias:
                        bits |= 1 << bit
                word |= bits << (index * WORD)
            self.words[key] = word
        return self.words[key]


MASK = (1 << (WORD * len(BIASES))) - 1


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--old", required=True, help="netlist of the routed layout, without taps and fill")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--macro", nargs="*", default=[], help="macro masters, compared at their pins")
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=0|1 held in functional mode")
    parser.add_argument("--inserted", nargs="*", default=[], help="output ports that the layout added, such as scan outputs")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--out", required=True, help="Tcl file for the ECO stage")
    arguments = parser.parse_args()

    library = read_liberty(arguments.lib)
    macros = set(arguments.macro)
    held = {}
    for item in arguments.hold:
        port, value = item.split("=")
        held[port] = int(value)

    new = Netlist(arguments.new, library, macros)
    old = Netlist(arguments.old, library, macros)
    values = RandomValues(1)
    new_simulator = Simulator(new, library, macros, values, held)
    old_simulator = Simulator(old, library, macros, values, held)

    new_points = compare_points(new, macros)
    old_points = compare_points(old, macros)
    gone = sorted(str(key) for key in old_points if key not in new_points and key[0] != "port")
    missing_ports = sorted(key[1] for key in old_points if key[0] == "port" and key not in new_points)
    if gone:
        print(f"points of the layout that the new netlist lacks: {len(gone)}")
        for key in gone[:20]:
            print(f"  {key}")
        fail("the ECO removes logic, which this stage does not do")

    # A point that reads a new register has changed, whatever the simulation
    # shows: random values rarely reach a term such as "no select bit set".
    new_registers = {key[1] for key in new_points if key[0] in ("flop", "gate") and key not in old_points}
    changed = []
    for key, net in sorted(new_points.items(), key=lambda item: str(item[0])):
        if key[0] == "port" and (key[1] in missing_ports or
                                 any(fnmatch.fnmatchcase(key[1], pattern) for pattern in arguments.inserted)):
            continue
        if net is None:
            fail(f"{key}: open input in the new netlist")
        if key not in old_points:
            changed.append((key, "new"))
            continue
        old_net = old_points[key]
        if old_net is None:
            fail(f"{key}: open input in the layout")
        if reads_new_register(new, net, new_registers, macros) or new_simulator.net(net) != old_simulator.net(old_net):
            changed.append((key, "changed"))

    # cones of the changed points, up to shared boundary values
    cells = {}
    boundary_nets = {}
    port_nets = {}
    new_flops = {}
    for key, _ in changed:
        if key[0] in ("flop", "gate") and key not in old_points:
            new_flops[key[1]] = key[0]
            cells[key[1]] = True
    def cone_end(net):
        key = boundary_key(new, net, macros)
        if key is not None and key[0] != "tie":
            if key[0] in ("flop", "gate") and key[1] in new_flops:
                return True
            if key[0] == "port":
                port_nets[net] = (key[1], 0)
            else:
                boundary_nets[net] = key
            return True
        chain = port_chain(new, net)
        if chain is not None:
            port_nets[net] = chain
            return True
        if new.driver[net][0] != "cell":
            fail(f"constant {net} in a cone; only tie cells are copied")
        cells[new.driver[net][1]] = True
        return False

    walk_back(new, [new_points[key] for key, _ in changed], cone_end)

    # boundary values to nets of the layout
    def layout_net(key):
        if key[0] == "flop":
            pins = old.instances.get(key[1], (None, {}))[1]
            if "QN" not in pins:
                fail(f"register {key[1]} has no QN net in the layout")
            return pins["QN"]
        pins = old.instances.get(key[1], (None, {}))[1]
        if key[2] not in pins:
            fail(f"{key[1]}/{key[2]} is not in the layout")
        return pins[key[2]]

    net_map = {net: layout_net(key) for net, key in boundary_nets.items()}

    # An input port, or a buffer or inverter chain of one, is read from the
    # nearest net of the port's own chains in the layout, chosen by the stage.
    # Its polarity follows the name: @PORT/0 the port's value, @PORT/1 its inverse.
    trees = {}
    for port, polarity in port_nets.values():
        if port not in trees:
            trees[port] = port_tree(old, port, library)
    for net, (port, polarity) in port_nets.items():
        if not any(p == polarity for p in trees[port].values()):
            fail(f"no net of polarity {polarity} from port {port} in the layout")
        net_map[net] = f"@{port}/{polarity}"

    def mapped(net):
        if net in net_map:
            return net_map[net]
        if net == "clk" or new.driver.get(net, ("",))[0] == "port":
            return None
        return arguments.prefix + net

    lines = ["# Generated by eco/logic_patch.py from the resynthesized netlist and the",
             "# routed layout's netlist; make rebuilds it, do not edit.",
             f"set eco_estimate {len(cells)}", "set eco_points {"]
    for key, state in changed:
        lines.append(f"  {tcl_word(' '.join(key))} {state}")
    lines.append("}")

    lines.append("set eco_cells {")
    for name in sorted(cells):
        master, pins = new.instances[name]
        kind = new.kind(master, macros)
        connections = []
        for pin, net in sorted(pins.items()):
            if kind in ("flop", "gate") and pin in ("CLK", "SE"):
                continue
            target = mapped(net)
            if target is None:
                fail(f"{name}/{pin}: connected to a port that is not a clock")
            connections.append(f"{pin} {tcl_word(target)}")
        cell_name = name if kind in ("flop", "gate") else arguments.prefix + name
        lines.append(f"  {{{tcl_word(cell_name)} {master} {kind} {{{' '.join(connections)}}}}}")
    lines.append("}")

    # clocks of the new registers and gates: the root, a gate of the layout or a new gate
    lines.append("set eco_clocks {")
    for name in sorted(new_flops):
        net = new.instances[name][1].get("CLK")
        source = new.driver.get(net)
        if source is None:
            fail(f"{name}: clock pin open")
        if source[0] == "port":
            lines.append(f"  {{{tcl_word(name)} root {source[1]}}}")
        elif source[1] in new_flops:
            lines.append(f"  {{{tcl_word(name)} net {tcl_word(arguments.prefix + net)}}}")
        else:
            master = new.instances[source[1]][0]
            if new.kind(master, macros) != "gate" or source[1] not in old.instances:
                fail(f"{name}: clock from {source[1]}, neither the root nor a clock gate of the layout")
            lines.append(f"  {{{tcl_word(name)} gate {tcl_word(source[1])}}}")
    lines.append("}")

    lines.append("set eco_port_trees {")
    for port, tree in sorted(trees.items()):
        lines.append(f"  {tcl_word(port)} {{")
        for net, polarity in sorted(tree.items()):
            lines.append(f"    {tcl_word(net)} {polarity}")
        lines.append("  }")
    lines.append("}")

    lines.append("set eco_reconnect {")
    for key, state in changed:
        if state != "changed":
            continue
        net = mapped(new_points[key])
        if key[0] == "flop":
            lines.append(f"  {{{tcl_word(key[1])} D {tcl_word(net)}}}")
        elif key[0] == "gate":
            lines.append(f"  {{{tcl_word(key[1])} ENA {tcl_word(net)}}}")
        elif key[0] == "macro":
            lines.append(f"  {{{tcl_word(key[1])} {key[2]} {tcl_word(net)}}}")
        else:
            fail(f"output port {key[1]} changes; this stage reconnects only cell inputs")
    lines.append("}")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    kinds = {}
    for name in cells:
        kind = new.kind(new.instances[name][0], macros)
        kinds[kind] = kinds.get(kind, 0) + 1
    print(f"compare points: {len(new_points)} in the new netlist, {len(old_points)} in the layout")
    print(f"changed: {sum(1 for _, s in changed if s == 'changed')}, new: {sum(1 for _, s in changed if s == 'new')}")
    for key, state in changed:
        print(f"  {state:8} {' '.join(key)}")
    print(f"cells to add: {len(cells)} ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})")
    print(f"boundary nets read: {len(boundary_nets)}")


def walk_back(netlist, starts, end):
    """Visit the fan-in of the start nets; end(net) is true where a walk stops."""
    stack = list(starts)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if end(net):
            continue
        master, pins = netlist.instances[netlist.driver[net][1]]
        stack.extend(pins[pin] for pin in netlist.library[master]["inputs"])


def reads_new_register(netlist, net, registers, macros):
    found = []

    def end(current):
        key = boundary_key(netlist, current, macros)
        if key is not None and key[0] in ("flop", "gate") and key[1] in registers:
            found.append(current)
        return key is not None or bool(found)

    walk_back(netlist, [net], end)
    return bool(found)


def chain_cell(netlist, name):
    master = netlist.instances[name][0]
    if master.startswith("BUF"):
        return 0
    if master.startswith("INV"):
        return 1
    return None


def port_chain(netlist, net):
    """(port, polarity) when net is a buffer or inverter chain of an input port."""
    polarity = 0
    while True:
        source = netlist.driver[net]
        if source[0] == "port":
            return (source[1], polarity)
        if source[0] != "cell":
            return None
        step = chain_cell(netlist, source[1])
        if step is None:
            return None
        polarity ^= step
        net = netlist.instances[source[1]][1]["A"]


def port_tree(netlist, port, library):
    """Every net of the layout reached from a port through buffers and inverters."""
    tree = {port: 0}
    stack = [port]
    while stack:
        net = stack.pop()
        for kind, name, pin in netlist.loads.get(net, []):
            if kind != "cell" or pin != "A":
                continue
            step = chain_cell(netlist, name)
            if step is None:
                continue
            output = netlist.instances[name][1].get("Y")
            if output is not None and output not in tree:
                tree[output] = tree[net] ^ step
                stack.append(output)
    return tree


if __name__ == "__main__":
    main()
