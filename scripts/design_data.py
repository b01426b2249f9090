"""Readers for gate-level Verilog, Liberty, LEF and DEF, as the check scripts need them."""

import glob
import gzip
import os
import re
import sys

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
VT_SUFFIXES = ("_SRAM", "_SL", "_R", "_L")


class CheckError(Exception):
    pass


def fail_unreadable(name, message, limit):
    print(f"error: {message}")
    print(f"CHECK {name} FAIL unreadable {limit}")
    sys.exit(2)


def guard(name, limit):
    """A crash still ends with the check's result line, as a failure."""
    def hook(kind, value, trace):
        sys.__excepthook__(kind, value, trace)
        print(f"CHECK {name} FAIL unreadable {limit}")

    sys.excepthook = hook


def open_text(path):
    if not os.path.isfile(path):
        raise CheckError(f"no file {path}")
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace").read()
    with open(path, errors="replace") as handle:
        return handle.read()


def vt_of(cell):
    for suffix in VT_SUFFIXES:
        if cell.endswith("_ASAP7_75t" + suffix):
            return suffix[1:]
    return None


def rvt_name(cell):
    vt = vt_of(cell)
    if vt is None:
        return cell
    return cell[: -len(vt)] + "R"


# Liberty

class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.sequential = []
        self.clock_gate = False
        self.gate_output = None

    def direction(self, pin):
        base = pin.split("[")[0]
        entry = self.pins.get(pin) or self.pins.get(base)
        return entry["direction"] if entry else None

    def inputs(self):
        return [pin for pin, entry in self.pins.items() if entry["direction"] == "input"]

    def outputs(self):
        return [pin for pin, entry in self.pins.items() if entry["direction"] == "output"]

    def clock_pins(self):
        return [pin for pin, entry in self.pins.items() if entry.get("clock")]

    def kind(self):
        if self.clock_gate:
            return "icg"
        kinds = {group["kind"] for group in self.sequential}
        if "latch" in kinds:
            return "latch"
        if kinds & {"ff", "ff_bank"}:
            return "flop"
        return "logic"

    def bits(self):
        count = 0
        for group in self.sequential:
            count += group.get("width", 1)
        return max(count, 1)

    def buffer_polarity(self):
        """0 for a buffer, 1 for an inverter, None for anything else."""
        if self.sequential or self.clock_gate:
            return None
        inputs = self.inputs()
        outputs = self.outputs()
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = self.pins[outputs[0]].get("function", "").replace(" ", "")
        name = inputs[0]
        if function in (name, f"({name})"):
            return 0
        if function in (f"!{name}", f"(!{name})", f"{name}'", f"!({name})"):
            return 1
        return None


LIBERTY_TOKEN = re.compile(
    r"\b(cell|pin|bus|direction|function|ff|ff_bank|latch|next_state|clocked_on|"
    r"data_in|enable|clear|preset|clock_gating_integrated_cell|clock_gate_out_pin|clock)\s*"
    r"(?:\(([^)]*)\)\s*\{|:\s*(\"[^\"]*\"|[^;\n]*)\s*;)"
)


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open_text(path)
        cell = None
        pin = None
        group = None
        for match in LIBERTY_TOKEN.finditer(text):
            key = match.group(1)
            argument = match.group(2)
            value = match.group(3)
            if value is not None:
                value = value.strip().strip('"')
            if key == "cell" and argument is not None:
                cell = LibertyCell(argument.strip().strip('"'))
                cells[cell.name] = cell
                pin = None
                group = None
            elif cell is None:
                continue
            elif key in ("pin", "bus") and argument is not None:
                pin = {"direction": None}
                cell.pins[argument.strip().strip('"')] = pin
                group = None
            elif key in ("ff", "ff_bank", "latch") and argument is not None:
                names = [part.strip() for part in argument.split(",")]
                group = {"kind": key, "names": names[:2]}
                if key == "ff_bank" and len(names) > 2:
                    group["width"] = int(names[2])
                cell.sequential.append(group)
                pin = None
            elif key == "clock_gating_integrated_cell" and value is not None:
                cell.clock_gate = True
            elif value is None:
                continue
            elif key in ("next_state", "clocked_on", "data_in", "enable", "clear", "preset") and group is not None:
                group[key] = value
            elif pin is not None and key == "direction":
                pin["direction"] = value
            elif pin is not None and key == "function":
                pin["function"] = value
            elif pin is not None and key == "clock" and value == "true":
                pin["clock"] = True
            elif pin is not None and key == "clock_gate_out_pin" and value == "true":
                pin["gate_output"] = True
        if not cells:
            raise CheckError(f"no cell in {path}")
    for cell in cells.values():
        for name, entry in cell.pins.items():
            if entry.get("gate_output"):
                cell.gate_output = name
    return cells


def kit_liberty_files(corner="TT"):
    """The RVT views of the standard cells and the fakeram views; other Vts share their logic."""
    library = os.path.join(KIT, "lib", "NLDM")
    files = []
    for group in ("SIMPLE", "AO", "OA", "INVBUF"):
        found = sorted(glob.glob(os.path.join(library, f"asap7sc7p5t_{group}_RVT_{corner}_nldm_2*.lib*")))
        if not found:
            raise CheckError(f"no {group} RVT {corner} Liberty in {library}")
        files.append(found[0])
    files += sorted(glob.glob(os.path.join(library, f"asap7sc7p5t_SEQ_RVT_{corner}_nldm_*.lib*")))[:1]
    files += sorted(glob.glob(os.path.join(library, f"asap7sc7p5t_DFF*_RVT_{corner}_nldm_FAKE.lib")))
    files += sorted(glob.glob(os.path.join(library, "fakeram*.lib")))
    return files


def kit_timing_liberty_files(corner="TT"):
    """Every Vt's views of the standard cells, then the fakeram views, for the timer."""
    library = os.path.join(KIT, "lib", "NLDM")
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("SIMPLE", "AO", "OA", "INVBUF", "SEQ"):
            found = sorted(glob.glob(os.path.join(library, f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_2*.lib*")))
            if not found:
                raise CheckError(f"no {group} {vt} {corner} Liberty in {library}")
            files.append(found[0])
    # The macros' views are typical only; they are read so that the netlist links.
    return files + sorted(glob.glob(os.path.join(library, "fakeram*.lib")))


def liberty_group_end(text, start):
    """The index just past the brace that closes the group whose opening brace is at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise CheckError("unbalanced braces in a Liberty group")


def without_output_clock_arcs(text, origin):
    """A macro view whose outputs keep every attribute but their clock-to-output timing groups.

    The timer's power report seeds trace activity only at the roots of its timing
    graph and does not cross clock-to-output arcs, so an output behind such an arc
    on a cell without a register model never takes the activity that the trace
    gives it, nor do the inputs that the output drives. Without the arc the
    output is a root and takes the trace's activity. Its slew is then zero, which
    changes the internal power of the cells that it drives very little.
    """
    pieces = []
    position = 0
    removed = 0
    for found in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        if found.start() < position:
            continue
        end = liberty_group_end(text, found.end() - 1)
        body = text[found.end():end]
        if not re.search(r"\bdirection\s*:\s*output\s*;", body):
            continue
        kept = []
        cursor = 0
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            if timing.start() < cursor:
                continue
            close = liberty_group_end(body, timing.end() - 1)
            if re.search(r"\btiming_type\s*:\s*\"?(rising_edge|falling_edge)\"?\s*;", body[timing.end():close]):
                kept.append(body[cursor:timing.start()])
                cursor = close
                removed += 1
        kept.append(body[cursor:])
        pieces.append(text[position:found.end()] + "".join(kept))
        position = end
    pieces.append(text[position:])
    if not removed:
        raise CheckError(f"{origin}: no clock-to-output arc on an output")
    return "".join(pieces), removed


def power_liberty_files(folder, corner="TT"):
    """The timer's Liberty files for power, with the SRAM views copied into folder without their output arcs."""
    files = []
    copies = 0
    os.makedirs(folder, exist_ok=True)
    for path in kit_timing_liberty_files(corner):
        if not os.path.basename(path).startswith("fakeram"):
            files.append(path)
            continue
        content, _ = without_output_clock_arcs(open_text(path), path)
        copy = os.path.join(folder, os.path.basename(path))
        if not os.path.isfile(copy) or open_text(copy) != content:
            with open(copy, "w") as handle:
                handle.write(content)
        files.append(copy)
        copies += 1
    if not copies:
        raise CheckError(f"no fakeram Liberty in {KIT}")
    return files


class CellLibrary:
    def __init__(self, liberty_files=None):
        self.cells = read_liberty(liberty_files or kit_liberty_files())

    def get(self, cell):
        return self.cells.get(cell) or self.cells.get(rvt_name(cell))


# Liberty boolean expressions

def evaluate(expression, values):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[!()*+&|^']|[01]", expression)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = peek()
        position[0] += 1
        return token

    def primary():
        token = take()
        if token == "!":
            return 1 - primary()
        if token == "(":
            result = disjunction()
            if take() != ")":
                raise CheckError(f"unbalanced expression {expression}")
        elif token in ("0", "1"):
            result = int(token)
        elif token is not None and token in values:
            result = values[token]
        else:
            raise CheckError(f"unknown name {token} in {expression}")
        while peek() == "'":
            take()
            result = 1 - result
        return result

    def conjunction():
        result = primary()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
                result &= primary()
            elif token is not None and token not in (")", "+", "|", "^"):
                result &= primary()
            else:
                return result

    def exclusive():
        result = conjunction()
        while peek() == "^":
            take()
            result ^= conjunction()
        return result

    def disjunction():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result |= exclusive()
        return result

    result = disjunction()
    if position[0] != len(tokens):
        raise CheckError(f"unparsed expression {expression}")
    return result


# gate-level Verilog

VERILOG_TOKEN = re.compile(
    r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S"
)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return text


def plain(name):
    if name.startswith("\\"):
        return name[1:]
    return name


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def constant_bits(token):
    width_text, _, rest = token.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    width = int(width_text) if width_text else 32
    if any(character in "xXzZ?" for character in digits):
        return ["<const_x>"] * width
    value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    return [f"<const_{(value >> index) & 1}>" for index in range(width - 1, -1, -1)]


class VerilogParser:
    def __init__(self, text, origin):
        self.tokens = VERILOG_TOKEN.findall(strip_comments(text))
        self.position = 0
        self.origin = origin

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise CheckError(f"{self.origin}: unexpected end of file")
        if expected is not None and token != expected:
            raise CheckError(f"{self.origin}: expected {expected} but read {token} near token {self.position}")
        self.position += 1
        return token

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                if self.peek() == "}":
                    self.take()
                    return bits
                if re.fullmatch(r"\d+", self.peek()) and self.peek(1) == "{":
                    count = int(self.take())
                    self.take("{")
                    inner = []
                    while self.peek() != "}":
                        inner += self.expression(module)
                        if self.peek() == ",":
                            self.take()
                    self.take("}")
                    bits += inner * count
                else:
                    bits += self.expression(module)
                if self.peek() == ",":
                    self.take()
        if "'" in token:
            return constant_bits(token)
        if re.fullmatch(r"\d+", token):
            return constant_bits(f"32'd{token}")
        name = plain(token)
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def parse(self):
        modules = {}
        while self.peek() is not None:
            token = self.take()
            if token in ("module", "macromodule"):
                module = self.module()
                modules[module.name] = module
            elif token.startswith("`"):
                continue
        if not modules:
            raise CheckError(f"{self.origin}: no module")
        return modules

    def module(self):
        module = Module(plain(self.take()))
        if self.peek() == "#":
            raise CheckError(f"{self.origin}: parameters in module {module.name}")
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.take()
                if token in ("input", "output", "inout"):
                    direction = token
                    while self.peek() in ("wire", "logic", "reg", "signed"):
                        self.take()
                    declared = self.range() if self.peek() == "[" else None
                    name = plain(self.take())
                    module.directions[name] = direction
                    if declared:
                        module.ranges[name] = declared
                    module.port_order.append(name)
                elif token != ",":
                    module.port_order.append(plain(token))
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "logic"):
                while self.peek() in ("wire", "logic", "reg", "signed"):
                    self.take()
                declared = self.range() if self.peek() == "[" else None
                while True:
                    name = plain(self.take())
                    if declared:
                        module.ranges[name] = declared
                    if token in ("input", "output", "inout"):
                        module.directions[name] = token
                    if token in ("supply0", "supply1"):
                        module.assigns.append(([name], [f"<const_{token[-1]}>"]))
                    if self.peek() == "=":
                        self.take()
                        module.assigns.append((module.bits(name), self.expression(module)))
                    separator = self.take()
                    if separator == ";":
                        break
            elif token == "assign":
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    module.assigns.append((left, right))
                    if self.take() == ";":
                        break
            elif token in ("parameter", "localparam", "defparam", "specify", "initial", "always"):
                raise CheckError(f"{self.origin}: behavioural text ({token}) in module {module.name}")
            elif token == ";":
                continue
            else:
                self.instance(module, plain(token))

    def instance(self, module, cell):
        if self.peek() == "#":
            raise CheckError(f"{self.origin}: parameterized instance of {cell} in {module.name}")
        name = plain(self.take())
        if self.peek() == "[":
            raise CheckError(f"{self.origin}: instance array {name} in {module.name}")
        self.take("(")
        connections = {}
        position = 0
        while self.peek() != ")":
            if self.peek() == ".":
                self.take()
                pin = plain(self.take())
                self.take("(")
                bits = [] if self.peek() == ")" else self.expression(module)
                self.take(")")
                connections[pin] = bits
            elif self.peek() == ",":
                self.take()
            else:
                connections[position] = self.expression(module)
                position += 1
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections))


class UnionFind:
    def __init__(self):
        self.parent = {}

    def find(self, name):
        root = name
        while self.parent.setdefault(root, root) != root:
            root = self.parent[root]
        while name != root:
            self.parent[name], name = root, self.parent[name]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        if second.startswith("<const"):
            first, second = second, first
        self.parent[second] = first


class Netlist:
    """A flat view: instances with their pin-bit nets, and the top's ports."""

    def __init__(self, paths, top=None, separator="/"):
        modules = {}
        for path in paths:
            modules.update(VerilogParser(open_text(path), path).parse())
        used = {cell for module in modules.values() for cell, _, _ in module.instances}
        if top is None:
            tops = [name for name in modules if name not in used]
            if len(tops) != 1:
                raise CheckError(f"cannot tell the top module among {sorted(tops)}")
            top = tops[0]
        if top not in modules:
            raise CheckError(f"no module {top}")
        self.top = top
        self.separator = separator
        self.nets = UnionFind()
        self.instances = {}
        self.ports = {}
        root = modules[top]
        for name in root.port_order:
            direction = root.directions.get(name)
            if direction is None:
                raise CheckError(f"port {name} of {top} has no direction")
            for bit in root.bits(name):
                self.ports[bit] = direction
        self.flatten(modules, root, "")
        self.resolve()

    def flatten(self, modules, module, prefix):
        for left, right in module.assigns:
            if len(left) != len(right):
                right = right[-len(left):] if len(right) > len(left) else ["<const_0>"] * (len(left) - len(right)) + right
            for target, source in zip(left, right):
                self.nets.join(self.local(prefix, source), self.local(prefix, target))
        for cell, name, connections in module.instances:
            full = prefix + name
            if cell in modules:
                child = modules[cell]
                for key, bits in connections.items():
                    port = child.port_order[key] if isinstance(key, int) else key
                    inner = child.bits(port)
                    if len(bits) != len(inner):
                        raise CheckError(f"width of {full}.{port}: {len(bits)} against {len(inner)}")
                    for outer_bit, inner_bit in zip(bits, inner):
                        self.nets.join(self.local(prefix, outer_bit), full + self.separator + inner_bit)
                self.flatten(modules, child, full + self.separator)
            else:
                pins = {}
                for key, bits in connections.items():
                    if isinstance(key, int):
                        raise CheckError(f"cell {full} ({cell}) is connected by position")
                    if len(bits) == 1:
                        pins[key] = self.local(prefix, bits[0])
                    else:
                        for index, bit in enumerate(reversed(bits)):
                            pins[f"{key}[{index}]"] = self.local(prefix, bit)
                self.instances[full] = [cell, pins]

    def local(self, prefix, net):
        if net.startswith("<const"):
            return net
        return prefix + net

    def resolve(self):
        for entry in self.instances.values():
            entry[1] = {pin: self.nets.find(net) for pin, net in entry[1].items()}
        self.port_nets = {port: self.nets.find(port) for port in self.ports}

    def cell_of(self, instance):
        return self.instances[instance][0]

    def connectivity(self, library):
        """Net to driver (instance, pin) and net to loads [(instance, pin)]; ports as instance None."""
        drivers = {}
        loads = {}
        unknown = set()
        for port, net in self.port_nets.items():
            if self.ports[port] == "input":
                drivers[net] = (None, port)
            else:
                loads.setdefault(net, []).append((None, port))
        for instance, (cell, pins) in self.instances.items():
            entry = library.get(cell)
            if entry is None:
                if any(pin not in ("VDD", "VSS") for pin in pins):
                    unknown.add(cell)
                continue
            for pin, net in pins.items():
                direction = entry.direction(pin)
                if direction == "output":
                    drivers[net] = (instance, pin)
                elif direction == "input":
                    loads.setdefault(net, []).append((instance, pin))
        return drivers, loads, unknown


def hierarchy_prefix(instance, depth=None):
    """The instance's hierarchy without its last name; escaped netlists use '.' or '/'."""
    bare = re.sub(r"\[[^\]]*\]", "", instance)
    parts = [part for part in re.split(r"[./]", bare) if part]
    parts = parts[:-1]
    if depth is not None:
        parts = parts[:depth]
    return "/".join(parts) if parts else "(top)"


# LEF

def read_lef(paths, sites=None):
    macros = {}
    for path in paths:
        text = open_text(path)
        if sites is not None:
            for site in re.finditer(r"^\s*SITE\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", text, flags=re.S | re.M):
                size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", site.group(2))
                if size:
                    sites[site.group(1)] = (float(size.group(1)), float(size.group(2)))
        for block in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, flags=re.S | re.M):
            body = block.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, flags=re.M)
            kind = re.search(r"^\s*CLASS\s+([A-Z]+)(?:\s+([A-Z_]+))?\s*;", body, flags=re.M)
            if not size or not kind:
                raise CheckError(f"{path}: macro {block.group(1)} without SIZE or CLASS")
            macros[block.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1),
                "subclass": kind.group(2) or "",
            }
    return macros


def kit_lef_files():
    files = sorted(glob.glob(os.path.join(KIT, "lef", "*.lef")))
    if not files:
        raise CheckError(f"no LEF in {KIT}/lef")
    return files


def is_physical_only(macro):
    """Fill, decap and well taps: the kit's LEF gives them CORE SPACER and CORE WELLTAP."""
    return macro["class"] == "CORE" and macro["subclass"] in ("SPACER", "WELLTAP", "ANTENNACELL")


# DEF

def read_def(path):
    text = open_text(path)
    design = {"path": path}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not units:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    design["units"] = int(units.group(1))
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not die:
        raise CheckError(f"{path}: no DIEAREA")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) != 2:
        raise CheckError(f"{path}: DIEAREA is not a rectangle")
    design["die"] = (points[0][0], points[0][1], points[1][0], points[1][1])
    design["rows"] = []
    for row in re.finditer(
        r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?",
        text,
        flags=re.M,
    ):
        design["rows"].append(
            {
                "site": row.group(2),
                "x": int(row.group(3)),
                "y": int(row.group(4)),
                "count_x": int(row.group(6) or 1),
                "count_y": int(row.group(7) or 1),
                "step_x": int(row.group(8) or 0),
                "step_y": int(row.group(9) or 0),
            }
        )
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, flags=re.S | re.M)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS section")
    components = []
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        fields = entry.split()
        if fields[0] != "-" or len(fields) < 3:
            raise CheckError(f"{path}: unparsed component '{entry[:80]}'")
        status = "UNPLACED"
        location = None
        for index, field in enumerate(fields):
            if field in ("PLACED", "FIXED", "COVER"):
                status = field
                try:
                    location = (int(fields[index + 2]), int(fields[index + 3]), fields[index + 5])
                except (IndexError, ValueError):
                    raise CheckError(f"{path}: unparsed location in '{entry[:80]}'")
            elif field == "UNPLACED":
                status = field
        components.append({"name": fields[1], "cell": fields[2], "status": status, "location": location})
    if len(components) != int(section.group(1)):
        raise CheckError(f"{path}: COMPONENTS says {section.group(1)} but lists {len(components)}")
    design["components"] = components
    design["blockages"] = []
    blockages = re.search(r"^\s*BLOCKAGES\s+\d+\s*;(.*?)^\s*END\s+BLOCKAGES", text, flags=re.S | re.M)
    if blockages:
        for entry in blockages.group(1).split(";"):
            if "PLACEMENT" in entry:
                for rectangle in re.finditer(
                    r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry
                ):
                    design["blockages"].append(tuple(int(value) for value in rectangle.groups()))
    return design


# keep-out

def overlap_area(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0.0) * max(height, 0.0)


def keep_out(blockages, core):
    """The placement blockage over the core's northeast corner and its area inside the core, boxes in um.

    Utilization subtracts this area. The flow draws the keep-out inside the core's
    corner, and its routing blockage reaches on to the die's corner, over a margin
    that is no part of the core.
    """
    found = [box for box in blockages
             if box[0] < core[2] <= box[2] + 1e-6 and box[1] < core[3] <= box[3] + 1e-6]
    if len(found) != 1:
        raise CheckError(f"{len(found)} placement blockages over the core's northeast corner, one wanted")
    return found[0], overlap_area(found[0], core)


# simulation models of the kit's cells

def write_physical_models(folder):
    """Empty modules for fill, decap and tap cells, which some netlist writers list."""
    macros = read_lef(kit_lef_files())
    names = sorted(name for name, macro in macros.items() if is_physical_only(macro))
    path = os.path.join(folder, "physical_models.v")
    content = "".join(f"module {name} ();\nendmodule\n" for name in names)
    os.makedirs(folder, exist_ok=True)
    if not os.path.isfile(path) or open_text(path) != content:
        with open(path, "w") as handle:
            handle.write(content)
    return path


def write_cell_models(folder):
    """Copies of the kit's RVT cell models for every Vt, with a clock-to-output delay on flops and latches.

    The clock trees of a netlist take no time in a simulation without SDF, so a flop
    behind more tree levels than its neighbour would see the neighbour's new value in
    the same edge. A 20 ps output delay on every flop and latch keeps shift and
    capture in order.
    """
    source_folder = os.path.join(KIT, "verilog", "stdcell")
    sources = sorted(glob.glob(os.path.join(source_folder, "asap7sc7p5t_*_RVT_TT_*.v")))
    if len(sources) < 5:
        raise CheckError(f"cell models missing in {source_folder}")
    os.makedirs(folder, exist_ok=True)
    files = []
    for source in sources:
        text = open_text(source)
        if "_SEQ_" in source:
            text = re.sub(r"^(\s*)buf \((QN?, int_fwire_IQN?)\);", r"\1buf #0.02 (\2);", text, flags=re.M)
        for vt in ("R", "L", "SL"):
            name = os.path.join(folder, os.path.basename(source).replace("_RVT_", f"_{vt}VT_"))
            content = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text)
            if not os.path.isfile(name) or open_text(name) != content:
                with open(name, "w") as handle:
                    handle.write(content)
            files.append(name)
    files.append(write_physical_models(folder))
    return files


def verilog_expression(function):
    """A Liberty function as a Verilog expression; None for forms we do not translate."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|\S", function)
    words = []
    for token in tokens:
        if token in ("(", ")", "^"):
            words.append(token)
        elif token == "!":
            words.append("~")
        elif token in ("*", "&"):
            words.append("&")
        elif token in ("+", "|"):
            words.append("|")
        elif token in ("0", "1"):
            words.append(f"1'b{token}")
        elif re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", token):
            if words and (re.fullmatch(r"[A-Za-z_]\w*|1'b[01]", words[-1]) or words[-1] == ")"):
                return None
            words.append(token)
        else:
            return None
    return " ".join(words)


def liberty_model(cell, name):
    """A compact Verilog model of one cell from its Liberty view, or None."""
    ports = sorted(pin for pin in cell.pins if cell.pins[pin]["direction"] != "internal")
    if any(cell.pins[pin]["direction"] not in ("input", "output") for pin in ports):
        return None
    lines = [f"module {name} ({', '.join(ports)});"]
    lines += [f"  {cell.pins[pin]['direction']} {pin};" for pin in ports]
    kind = cell.kind()
    if kind == "icg":
        if set(ports) != {"CLK", "ENA", "SE", "GCLK"}:
            return None
        lines += ["  reg enabled;", "  always @(*) if (!CLK) enabled = ENA | SE;", "  assign GCLK = CLK & enabled;"]
    elif kind in ("flop", "latch"):
        if len(cell.sequential) != 1:
            return None
        group = cell.sequential[0]
        if group["kind"] == "ff_bank" or group.get("clear") or group.get("preset") or len(group["names"]) != 2:
            return None
        state, complement = group["names"]
        lines += [f"  reg {state};", f"  wire {complement} = ~{state};"]
        if kind == "flop":
            clock = group.get("clocked_on", "")
            data = verilog_expression(group.get("next_state", ""))
            if data is None or clock.lstrip("!") not in cell.pins:
                return None
            edge = "negedge" if clock.startswith("!") else "posedge"
            lines.append(f"  always @({edge} {clock.lstrip('!')}) {state} <= #0.02 {data};")
        else:
            enable = verilog_expression(group.get("enable", ""))
            data = verilog_expression(group.get("data_in", ""))
            if enable is None or data is None:
                return None
            lines.append(f"  always @(*) if ({enable}) {state} <= #0.02 {data};")
    for pin in cell.outputs():
        if kind == "icg":
            break
        function = cell.pins[pin].get("function")
        expression = verilog_expression(function) if function else None
        if expression is None:
            return None
        lines.append(f"  assign {pin} = {expression};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_liberty_models(folder):
    """Models of every kit cell from its Liberty function, for activity traces of a netlist.

    The kit's own models carry a dozen internal nets a cell, which a whole-design trace
    multiplies into gigabytes. These hold only ports and one state, with the same 20 ps
    clock-to-output delay as write_cell_models.
    """
    library = CellLibrary(kit_liberty_files())
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, "liberty_models.v")
    text = ["`timescale 1ns/1ps"]
    for name, cell in sorted(library.cells.items()):
        if not name.endswith("_ASAP7_75t_R"):
            continue
        for vt in ("R", "L", "SL"):
            model = liberty_model(cell, name[:-1] + vt)
            if model is not None:
                text.append(model)
    content = "\n".join(text)
    if not os.path.isfile(path) or open_text(path) != content:
        with open(path, "w") as handle:
            handle.write(content)
    return [path, write_physical_models(folder)]
