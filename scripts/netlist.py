"""Readers for gate-level Verilog, LEF and DEF, flattened into one connectivity graph."""

import glob
import gzip
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_LEF = os.path.join(FLOW_HOME, "platforms/asap7/lef")
KIT_CELL_LEFS = ["asap7sc7p5t_28_%s_1x_220121a.lef" % tag for tag in ("L", "R", "SL")]

PHYSICAL_CLASSES = {"CORE WELLTAP", "CORE SPACER", "ENDCAP PRE", "ENDCAP POST", "CORE ENDCAP",
                    "CORE ANTENNACELL"}


class CheckError(Exception):
    """An input that the check cannot read. The check then fails."""


def fail_run(message):
    print("error: %s" % message)
    print("FAIL (the check could not run)")
    sys.exit(2)


def open_text(path):
    if not os.path.isfile(path):
        raise CheckError("missing file %s" % path)
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.cell_class = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}          # name -> INPUT, OUTPUT or INOUT
        self.pin_use = {}

    @property
    def area(self):
        return self.width * self.height

    @property
    def physical(self):
        if self.cell_class in PHYSICAL_CLASSES or self.cell_class.startswith("ENDCAP"):
            return True
        return self.name.startswith(("FILLER", "DECAP", "TAPCELL"))


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    macro = Macro(words[1])
                    macros[macro.name] = macro
                elif macro is None:
                    continue
                elif key == "END" and len(words) > 1 and words[1] == macro.name:
                    macro = None
                elif key == "CLASS" and pin is None:
                    macro.cell_class = " ".join(words[1:]).rstrip(" ;")
                elif key == "SIZE":
                    macro.width = float(words[1])
                    macro.height = float(words[3])
                elif key == "PIN":
                    pin = words[1]
                    macro.pins[pin] = "INPUT"
                elif key == "DIRECTION" and pin is not None:
                    macro.pins[pin] = words[1]
                elif key == "USE" and pin is not None:
                    macro.pin_use[pin] = words[1]
                elif key == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def kit_macros(extra=()):
    paths = [os.path.join(KIT_LEF, name) for name in KIT_CELL_LEFS]
    return read_lef(paths + list(extra))


# VERILOG

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return TOKEN.findall(text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []         # names in order
        self.direction = {}     # port -> input, output, inout
        self.ranges = {}        # net -> (msb, lsb)
        self.instances = []     # (master, name, {pin: [bits]})
        self.assigns = []       # (lhs bits, rhs bits)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
        return [name]


def constant_bits(token):
    size, value = token.split("'")
    base = value[0].lower()
    if base == "s":
        value = value[1:]
        base = value[0].lower()
    digits = value[1:].replace("_", "")
    width = int(size) if size else 32
    if base == "b":
        text = digits
    elif base == "h":
        text = "".join("xxxx" if d in "xX" else "zzzz" if d in "zZ" else format(int(d, 16), "04b") for d in digits)
    elif base == "d":
        text = format(int(digits), "b")
    else:
        text = "".join(format(int(d, 8), "03b") for d in digits)
    text = text.rjust(width, "0")[-width:]
    return ["1'b" + bit.lower() for bit in text]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise CheckError("%s: unexpected end of file" % self.path)
        if expected is not None and token != expected:
            raise CheckError("%s: expected '%s' and found '%s' near token %d" % (self.path, expected, token, self.position))
        self.position += 1
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise CheckError("%s: expected a number, found '%s'" % (self.path, token))
        return int(token)

    def range_(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        token = self.take()
        if "'" in token:
            return constant_bits(token)
        name = plain(token)
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
                self.take("]")
                step = -1 if msb >= lsb else 1
                return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
            self.take("]")
            return ["%s[%d]" % (name, msb)]
        return module.bits(name)

    def module(self):
        module = Module(plain(self.take()))
        if self.peek() == "#":
            raise CheckError("%s: parameterized module %s in a netlist" % (self.path, module.name))
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token in ("input", "output", "inout"):
                    direction = token
                    if self.peek() in ("wire", "logic"):
                        self.take()
                    span = self.range_() if self.peek() == "[" else None
                    name = plain(self.take())
                    module.ports.append(name)
                    module.direction[name] = direction
                    if span:
                        module.ranges[name] = span
                elif token != ",":
                    module.ports.append(plain(token))
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                span = self.range_() if self.peek() == "[" else None
                while True:
                    name = plain(self.take())
                    if token in ("input", "output", "inout"):
                        module.direction[name] = token
                    if span:
                        module.ranges[name] = span
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    self.take(";")
                    break
            elif token == "assign":
                lhs = self.expression(module)
                self.take("=")
                rhs = self.expression(module)
                self.take(";")
                if len(lhs) != len(rhs):
                    rhs = (["1'b0"] * len(lhs) + rhs)[-len(lhs):]
                module.assigns.append((lhs, rhs))
            else:
                self.instance(module, plain(token))

    def instance(self, module, master):
        if self.peek() == "#":
            raise CheckError("%s: parameter override on %s in module %s" % (self.path, master, module.name))
        name = plain(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = plain(self.take())
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))


def read_verilog(paths):
    modules = {}
    for path in paths:
        with open_text(path) as handle:
            parser = Parser(tokens_of(handle.read()), path)
        while parser.peek() is not None:
            token = parser.take()
            if token == "module":
                module = parser.module()
                modules[module.name] = module
            elif token in ("`timescale", "`default_nettype"):
                parser.take()
            else:
                raise CheckError("%s: unexpected '%s' outside a module" % (path, token))
    return modules


# FLAT GRAPH

class Cell:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}          # pin -> net id
        self.location = None
        self.scope = []         # instance names from the top down, the cell's own last


class Graph:
    """Leaf cells and ports joined by flat nets. Net ids are names of the top's or inner nets."""

    def __init__(self, top):
        self.top = top
        self.cells = {}
        self.ports = {}         # bit name -> (direction, net id)
        self.parent = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first

    def finish(self, macros):
        self.macros = macros
        self.loads = {}
        self.drivers = {}
        for cell in self.cells.values():
            macro = macros.get(cell.master)
            if macro is None:
                raise CheckError("no LEF or module for cell %s (%s)" % (cell.name, cell.master))
            for pin, net in list(cell.pins.items()):
                net = self.find(net)
                cell.pins[pin] = net
                direction = macro.pins.get(pin)
                if direction is None:
                    raise CheckError("%s has no pin %s on %s" % (cell.master, pin, cell.name))
                if direction == "OUTPUT":
                    self.drivers.setdefault(net, []).append((cell.name, pin))
                else:
                    self.loads.setdefault(net, []).append((cell.name, pin))
        for bit, (direction, net) in list(self.ports.items()):
            net = self.find(net)
            self.ports[bit] = (direction, net)
            if direction == "input":
                self.drivers.setdefault(net, []).append((None, bit))
            else:
                self.loads.setdefault(net, []).append((None, bit))
        return self


def flatten(modules, top, macros):
    if top not in modules:
        raise CheckError("no module %s in the netlist" % top)
    graph = Graph(top)
    module = modules[top]
    for port in module.ports:
        direction = module.direction.get(port)
        if direction is None:
            raise CheckError("port %s of %s has no direction" % (port, top))
        for bit in module.bits(port):
            graph.ports[bit] = (direction, bit)
    expand(graph, modules, module, "", {}, macros, [])
    return graph.finish(macros)


def expand(graph, modules, module, prefix, outer, macros, stack, scope=()):
    if module.name in stack:
        raise CheckError("module %s instantiates itself" % module.name)

    def net_of(bit):
        if bit.startswith("1'b"):
            return bit
        return outer.get(bit, prefix + bit)

    for lhs, rhs in module.assigns:
        for left, right in zip(lhs, rhs):
            graph.join(net_of(left), net_of(right))
    for master, name, pins in module.instances:
        if master in modules:
            child = modules[master]
            binding = {}
            for pin, bits in pins.items():
                formal = child.bits(pin)
                if len(formal) != len(bits):
                    raise CheckError("%s%s: pin %s has %d bits, connected to %d" % (prefix, name, pin, len(formal), len(bits)))
                for inner, bit in zip(formal, bits):
                    binding[inner] = net_of(bit)
            for port in child.ports:
                for bit in child.bits(port):
                    if bit not in binding:
                        binding[bit] = "%s%s/%s" % (prefix, name, bit)
            expand(graph, modules, child, prefix + name + "/", binding, macros, stack + [module.name], list(scope) + [name])
        else:
            cell = Cell(prefix + name, master)
            cell.scope = list(scope) + [name]
            for pin, bits in pins.items():
                if len(bits) != 1:
                    if len(bits) == 0:
                        continue
                    raise CheckError("%s%s: pin %s of cell %s has %d bits" % (prefix, name, pin, master, len(bits)))
                cell.pins[pin] = net_of(bits[0])
            graph.cells[cell.name] = cell


def netlist_graph(paths, top, extra_lef=()):
    modules = read_verilog(paths)
    macros = kit_macros(extra_lef)
    for module in modules.values():
        if module.name in macros:
            continue
        macro = Macro(module.name)
        for port in module.ports:
            macro.pins[port] = {"input": "INPUT", "output": "OUTPUT"}.get(module.direction.get(port), "INOUT")
        macros.setdefault(module.name, macro)
    for module in modules.values():
        for port in module.ports:
            for bit in module.bits(port):
                macros[module.name].pins[bit] = macros[module.name].pins.get(port, "INOUT")
    return flatten(modules, top, macros)


# DEF

class Def:
    def __init__(self):
        self.design = None
        self.units = 1000.0
        self.die = None
        self.rows = []          # (name, x, y, sites, step)
        self.regions = {}       # name -> [(x0, y0, x1, y1)]
        self.groups = {}        # name -> (region, members)
        self.components = {}    # name -> (master, status, x, y, orient)
        self.pins = {}          # name -> dict(net, direction, use, layer, x, y, box)
        self.nets = {}          # name -> [(inst or PIN, pin)]
        self.wire_layers = {}   # layer -> count of routed segments
        self.special_nets = set()


def def_name(text):
    return text.replace("\\", "")


def read_def(path):
    with open_text(path) as handle:
        text = handle.read()
    layout = Def()
    match = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    if not match:
        raise CheckError("%s: no DESIGN line" % path)
    layout.design = match.group(1)
    match = re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)", text, re.M)
    if not match:
        raise CheckError("%s: no UNITS line" % path)
    layout.units = float(match.group(1))
    unit = layout.units
    match = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not match:
        raise CheckError("%s: no rectangular DIEAREA" % path)
    layout.die = tuple(int(value) / unit for value in match.groups())
    for match in re.finditer(r"^ROW\s+(\S+)\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M):
        name, x, y, sites, step = match.groups()
        layout.rows.append((name, int(x) / unit, int(y) / unit, int(sites), int(step) / unit))

    def section(name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else None

    body = section("REGIONS")
    if body:
        for entry in body.split(";"):
            words = entry.split()
            if not words:
                continue
            if words[0] != "-":
                raise CheckError("%s: unreadable region entry '%s'" % (path, entry.strip()[:60]))
            numbers = [int(value) / unit for value in re.findall(r"-?\d+", entry.split("+")[0])]
            boxes = [tuple(numbers[index:index + 4]) for index in range(0, len(numbers) - 3, 4)]
            layout.regions[words[1]] = boxes
    body = section("GROUPS")
    if body:
        for entry in body.split(";"):
            words = entry.split()
            if not words:
                continue
            region = None
            if "+" in words:
                plus = words.index("+")
                if words[plus + 1] == "REGION":
                    region = words[plus + 2]
                words = words[:plus]
            layout.groups[words[1]] = (region, [def_name(word) for word in words[2:]])
    body = section("COMPONENTS")
    if body is None:
        raise CheckError("%s: no COMPONENTS section" % path)
    for entry in body.split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            raise CheckError("%s: unreadable component '%s'" % (path, entry[:60]))
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if place:
            status, x, y, orient = place.groups()
            layout.components[def_name(name)] = (master, status, int(x) / unit, int(y) / unit, orient)
        else:
            layout.components[def_name(name)] = (master, "UNPLACED", None, None, None)
    body = section("PINS")
    if body is None:
        raise CheckError("%s: no PINS section" % path)
    for entry in body.split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            raise CheckError("%s: unreadable pin '%s'" % (path, entry[:60]))
        name = def_name(match.group(1))
        pin = {"net": def_name(match.group(2)), "direction": None, "use": "SIGNAL", "ports": []}
        words = re.search(r"DIRECTION\s+(\S+)", entry)
        if words:
            pin["direction"] = words.group(1)
        words = re.search(r"USE\s+(\S+)", entry)
        if words:
            pin["use"] = words.group(1)
        for port in re.finditer(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\).*?"
                                r"(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S):
            layer = port.group(1)
            bx0, by0, bx1, by1, x, y = (int(value) / unit for value in port.groups()[1:7])
            pin["ports"].append((layer, x + bx0, y + by0, x + bx1, y + by1))
        layout.pins[name] = pin
    body = section("NETS")
    if body is None:
        raise CheckError("%s: no NETS section" % path)
    for entry in body.split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            raise CheckError("%s: unreadable net '%s'" % (path, entry[:60]))
        name, rest = match.groups()
        head = rest.split("+", 1)[0]
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        layout.nets[def_name(name)] = [(def_name(inst), def_name(pin)) for inst, pin in terms]
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", rest):
            layout.wire_layers[layer] = layout.wire_layers.get(layer, 0) + 1
    body = section("SPECIALNETS")
    if body:
        for match in re.finditer(r"^\s*-\s+(\S+)", body, re.M):
            layout.special_nets.add(def_name(match.group(1)))
    return layout


def def_graph(layout, macros):
    graph = Graph(layout.design)
    for name, (master, status, x, y, orient) in layout.components.items():
        cell = Cell(name, master)
        cell.location = (x, y)
        graph.cells[name] = cell
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        direction = {"INPUT": "input", "OUTPUT": "output"}.get(pin["direction"], "inout")
        graph.ports[name] = (direction, pin["net"])
    for net, terms in layout.nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                continue
            if inst not in graph.cells:
                raise CheckError("net %s names a missing component %s" % (net, inst))
            graph.cells[inst].pins[pin] = net
    return graph.finish(macros)


def kit_lefs():
    return [os.path.join(KIT_LEF, name) for name in KIT_CELL_LEFS]


def expand_paths(patterns):
    paths = []
    for pattern in patterns:
        found = sorted(glob.glob(pattern))
        if not found:
            raise CheckError("missing file %s" % pattern)
        paths += found
    return paths


# SCAN CHAINS

PASS_THROUGH = ("BUF", "HB", "INV", "CKINV")


def pass_through(graph, name):
    master = graph.cells[name].master
    gate = "/u_disp_clamp/" in "/" + name or name.split("/")[-1].startswith(("scan_out_gate", "scan_out_disp_gate"))
    return master.startswith(PASS_THROUGH) or (master.startswith("AND2") and gate)


def output_net(graph, name):
    cell = graph.cells[name]
    macro = graph.macros[cell.master]
    outputs = [net for pin, net in cell.pins.items() if macro.pins.get(pin) == "OUTPUT"]
    return outputs[0] if len(outputs) == 1 else None


def next_stop(graph, net, depth=16):
    """Follows buffers, inverters and clamp gates from net to the next scan input, block scan pin or scan
    output port. Returns (kind, cell or port, pin, inversions, path)."""
    frontier = [(net, 0, [])]
    seen = set()
    while frontier:
        net, inversions, path = frontier.pop(0)
        if net in seen or len(path) > depth:
            continue
        seen.add(net)
        loads = graph.loads.get(net, [])
        scan_inputs = [(cell, pin) for cell, pin in loads if cell and pin == "SI"]
        if len(scan_inputs) > 1:
            raise CheckError("net %s feeds %d scan inputs" % (net, len(scan_inputs)))
        if scan_inputs:
            return ("flop", scan_inputs[0][0], "SI", inversions, path)
        for cell, pin in loads:
            if cell and re.match(r"scan_in(_disp)?\[\d+\]$", pin) and not graph.macros[graph.cells[cell].master].cell_class.startswith("CORE"):
                return ("block", cell, pin, inversions, path)
        for cell, pin in loads:
            if cell is None and pin.startswith("scan_out"):
                return ("port", None, pin, inversions, path)
        for cell, pin in loads:
            if cell and pass_through(graph, cell):
                out = output_net(graph, cell)
                if out is not None:
                    flips = 1 if graph.cells[cell].master.startswith(("INV", "CKINV")) else 0
                    frontier.append((out, inversions + flips, path + [cell]))
    return None


def trace_chain(graph, port, block_chains=None):
    """Returns (end port, flops, inversions, segments) of the chain that starts at input port."""
    if port not in graph.ports:
        raise CheckError("no port %s" % port)
    net = graph.ports[port][1]
    flops = []
    inversions = 0
    blocks = []
    while True:
        stop = next_stop(graph, net)
        if stop is None:
            raise CheckError("chain from %s breaks after %d flops at net %s" % (port, len(flops) + sum(n for _, n in blocks), net))
        kind, cell, pin, flips, path = stop
        inversions += flips
        if kind == "port":
            return pin, flops, inversions, blocks
        if kind == "flop":
            if cell in flops:
                raise CheckError("chain from %s loops at %s" % (port, cell))
            flops.append(cell)
            inversions += 1
            net = graph.cells[cell].pins.get("QN")
            if net is None:
                raise CheckError("scan flop %s has no QN connection" % cell)
            continue
        out_pin = pin.replace("scan_in", "scan_out")
        if block_chains is None or out_pin not in block_chains:
            raise CheckError("chain from %s enters %s/%s, and that block's chain is not known" % (port, cell, pin))
        length, block_inversions = block_chains[out_pin]
        blocks.append((cell + "/" + pin, length))
        inversions += block_inversions
        net = graph.cells[cell].pins.get(out_pin)
        if net is None:
            raise CheckError("%s has no connection on %s" % (cell, out_pin))


def clock_source(graph, net, depth=60):
    """The port or pin at the root of a clock net, through buffers, inverters and clock gates."""
    for _ in range(depth):
        drivers = graph.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        cell, pin = drivers[0]
        if cell is None:
            return pin
        master = graph.cells[cell].master
        pins = graph.cells[cell].pins
        if master.startswith("ICG") and "CLK" in pins:
            net = pins["CLK"]
        elif master.startswith(PASS_THROUGH) and "A" in pins:
            net = pins["A"]
        else:
            return "%s/%s" % (cell, pin)
    return None
