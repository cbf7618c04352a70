#!/usr/bin/env python3

import argparse
import glob
import gzip
import json
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


class BenchError(Exception):
    pass


# LIBERTY

def liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def matching_brace(text, start):
    depth = 0
    position = start
    while True:
        opening = text.find("{", position)
        closing = text.find("}", position)
        if closing < 0:
            raise BenchError("unbalanced braces in Liberty")
        if 0 <= opening < closing:
            depth += 1
            position = opening + 1
        else:
            depth -= 1
            position = closing + 1
            if depth == 0:
                return closing


GROUP = re.compile(r"(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{")
SIMPLE_ATTRIBUTE = re.compile(r"(\w+)\s*:\s*(\"(?:[^\"\\]|\\.)*\"|[^;\n]*?)\s*;")


def split_groups(body):
    """Return the simple attributes of a group body and its child groups."""
    attributes = {}
    children = []
    flat = []
    position = 0
    while True:
        match = GROUP.search(body, position)
        if not match:
            flat.append(body[position:])
            break
        end = matching_brace(body, match.end() - 1)
        flat.append(body[position:match.start()])
        children.append((match.group(1), match.group(2).strip('"'), body[match.end():end]))
        position = end + 1
    for match in SIMPLE_ATTRIBUTE.finditer("".join(flat)):
        attributes[match.group(1)] = match.group(2).strip('"')
    return attributes, children


def read_liberty_cells(wanted, library_files):
    cells = {}
    missing = set(wanted)
    for path in library_files:
        if not missing:
            break
        text = liberty_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in missing:
                end = matching_brace(text, match.end() - 1)
                cells[name] = parse_cell(name, text[match.end():end])
                missing.discard(name)
    return cells, missing


def parse_cell(name, body):
    attributes, groups = split_groups(body)
    cell = {"name": name, "pins": {}, "ff": None, "gate": None}
    for kind, arguments, inner in groups:
        if kind == "pin":
            pin_attributes, _ = split_groups(inner)
            cell["pins"][arguments] = pin_attributes
        elif kind == "ff":
            ff_attributes, _ = split_groups(inner)
            states = [item.strip() for item in arguments.split(",")]
            cell["ff"] = {"states": states, **ff_attributes}
        elif kind in ("latch", "bus", "bundle"):
            cell["unsupported"] = kind
    style = attributes.get("clock_gating_integrated_cell")
    if style:
        cell["gate"] = style
    return cell


# BOOLEAN FUNCTIONS

def tokenize_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    joined = "".join(tokens)
    if joined != re.sub(r"\s+", "", text):
        raise BenchError("cannot read function %r" % text)
    return tokens


def parse_function(text):
    """Liberty function to a tree of ('or'|'xor'|'and', a, b), ('not', a) and leaves."""
    tokens = tokenize_function(text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def parse_or():
        node = parse_and()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_xor())
        return node

    def parse_xor():
        node = parse_unary()
        while peek() == "^":
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        token = take()
        if token == "!":
            node = ("not", parse_unary())
        elif token == "(":
            node = parse_or()
            if take() != ")":
                raise BenchError("unbalanced function %r" % text)
        else:
            node = token
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if peek() is not None:
        raise BenchError("cannot read function %r" % text)
    return tree


def function_verilog(tree):
    if isinstance(tree, str):
        return {"0": "1'b0", "1": "1'b1"}.get(tree, tree)
    if tree[0] == "not":
        return "~" + function_verilog(tree[1])
    operator = {"and": "&", "or": "|", "xor": "^"}[tree[0]]
    return "(%s %s %s)" % (function_verilog(tree[1]), operator, function_verilog(tree[2]))


def function_value(tree, values):
    if isinstance(tree, str):
        return int(tree) if tree in ("0", "1") else values[tree]
    if tree[0] == "not":
        return 1 - function_value(tree[1], values)
    left = function_value(tree[1], values)
    right = function_value(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[tree[0]]


# CELL MODELS
# Every cell model is written from its Liberty function. Flops update with a
# nonblocking assignment, so that a flop behind a deeper clock tree branch
# never sees its neighbour's new state in the same edge.

def cell_kind(cell):
    inputs = [pin for pin, attributes in cell["pins"].items() if attributes.get("direction") == "input"]
    outputs = [pin for pin, attributes in cell["pins"].items() if attributes.get("direction") == "output"]
    cell["inputs"] = inputs
    cell["outputs"] = outputs
    if cell.get("unsupported"):
        raise BenchError("%s has a %s group, which the bench does not model" % (cell["name"], cell["unsupported"]))
    if cell["gate"]:
        if cell["gate"] != "latch_posedge_precontrol":
            raise BenchError("%s is a %s clock gate" % (cell["name"], cell["gate"]))
        roles = {}
        for pin, attributes in cell["pins"].items():
            for role in ("clock", "enable", "test", "out"):
                if attributes.get("clock_gate_%s_pin" % role) == "true":
                    roles[role] = pin
        if sorted(roles) != ["clock", "enable", "out", "test"]:
            raise BenchError("%s lacks a clock gate pin role" % cell["name"])
        cell["roles"] = roles
        return "gate"
    if cell["ff"]:
        ff = cell["ff"]
        if "clear" in ff or "preset" in ff:
            raise BenchError("%s has an asynchronous clear or preset" % cell["name"])
        clock = parse_function(ff["clocked_on"])
        if not isinstance(clock, str):
            raise BenchError("%s is clocked on %s" % (cell["name"], ff["clocked_on"]))
        cell["clock_pin"] = clock
        if "SI" not in inputs:
            return "flop"
        if not {"D", "SE"} <= set(inputs) or outputs != ["QN"]:
            raise BenchError("%s is not a scan flop with pins D, SI, SE and QN" % cell["name"])
        return "scan_flop"
    for pin in outputs:
        cell["pins"][pin]["tree"] = parse_function(cell["pins"][pin]["function"])
    if len(inputs) == 1 and len(outputs) == 1:
        tree = cell["pins"][outputs[0]]["tree"]
        table = [function_value(tree, {inputs[0]: value}) for value in (0, 1)]
        if table == [0, 1]:
            return "buffer"
        if table == [1, 0]:
            return "inverter"
    return "logic"


def cell_model(cell):
    name = cell["name"]
    inputs = cell["inputs"]
    outputs = cell["outputs"]
    lines = ["module %s (%s);" % (name, ", ".join(outputs + inputs))]
    for pin in outputs:
        lines.append("  output %s;" % pin)
    for pin in inputs:
        lines.append("  input %s;" % pin)
    if cell["kind"] == "gate":
        roles = cell["roles"]
        lines.append("  reg enabled;")
        lines.append("  always_latch if (!%s) enabled = %s | %s;" % (roles["clock"], roles["enable"], roles["test"]))
        lines.append("  assign %s = %s & enabled;" % (roles["out"], roles["clock"]))
    elif cell["kind"] in ("flop", "scan_flop"):
        ff = cell["ff"]
        state, inverse = ff["states"]
        functions = {pin: function_verilog(parse_function(cell["pins"][pin]["function"])) for pin in outputs}
        lines.append("  reg %s;" % state)
        if any(re.search(r"\b%s\b" % inverse, function) for function in functions.values()):
            lines.append("  wire %s = ~%s;" % (inverse, state))
        lines.append("  always @(posedge %s) %s <= %s;" % (cell["clock_pin"], state,
                                                        function_verilog(parse_function(ff["next_state"]))))
        for pin in outputs:
            lines.append("  assign %s = %s;" % (pin, functions[pin]))
    else:
        for pin in outputs:
            lines.append("  assign %s = %s;" % (pin, function_verilog(cell["pins"][pin]["tree"])))
    lines.append("endmodule")
    return "\n".join(lines)


# NETLIST

TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S)")


def tokenize_verilog(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return [match.group(1) for match in TOKEN.finditer(text) if match.group(1)]


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(int(width), "0")[-int(width):]
    return ["1'b" + bit for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
        return [name]


def parse_range(tokens, position):
    if tokens[position] != "[":
        return None, position
    high = int(tokens[position + 1])
    low = int(tokens[position + 3])
    return (high, low), position + 5


def parse_expression(module, tokens, position):
    """Return the bits of one connection, most significant first."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(module, tokens, position)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        return constant_bits(token), position + 1
    if token.startswith("\\"):
        return [token], position + 1
    if position + 1 < len(tokens) and tokens[position + 1] == "[":
        high = int(tokens[position + 2])
        if tokens[position + 3] == ":":
            low = int(tokens[position + 4])
            step = -1 if high >= low else 1
            return ["%s[%d]" % (token, index) for index in range(high, low + step, step)], position + 6
        return ["%s[%d]" % (token, high)], position + 4
    return module.bits(token), position + 1


def parse_netlist(path):
    with open(path) as handle:
        tokens = tokenize_verilog(handle.read())
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            raise BenchError("%s: expected a module at token %r" % (path, tokens[position]))
        module = Module(tokens[position + 1])
        position += 2
        if tokens[position] == "(":
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    module.ports.append(tokens[position])
                position += 1
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                word_range, position = parse_range(tokens, position + 1)
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = tokens[position]
                        if word_range:
                            module.ranges[name] = word_range
                        if keyword != "wire":
                            module.directions[name] = keyword
                    position += 1
                position += 1
            elif keyword == "assign":
                target, position = parse_expression(module, tokens, position + 1)
                source, position = parse_expression(module, tokens, position + 1)
                module.aliases.extend(zip(target, source))
                position += 1
            else:
                master = keyword
                name = tokens[position + 1]
                position += 2
                if tokens[position] == "#":
                    raise BenchError("%s: parameter override on %s" % (path, name))
                position += 1
                connections = {}
                while tokens[position] != ")":
                    if tokens[position] == ".":
                        pin = tokens[position + 1]
                        position += 3
                        if tokens[position] == ")":
                            bits = []
                        else:
                            bits, position = parse_expression(module, tokens, position)
                        connections[pin] = bits
                        position += 1
                    else:
                        position += 1
                position += 2
                module.instances.append((master, name, connections))
        modules[module.name] = module
        position += 1
    return modules


def model_ports(path):
    """Port directions of a behavioural model."""
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"module\s+(\w+)\s*\((.*?)\);", text, re.S)
    ports = {}
    for direction, _, name in re.findall(r"(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)", header.group(2)):
        ports[name] = direction
    return header.group(1), ports


# TRACING

class Design:
    def __init__(self, modules, cells, macros):
        self.modules = modules
        self.cells = cells
        self.macros = macros
        self.views = {}

    def direction(self, master, pin):
        if master in self.cells:
            cell = self.cells[master]
            return cell["pins"].get(pin, {}).get("direction")
        if master in self.macros:
            return self.macros[master].get(pin)
        module = self.modules[master]
        return module.directions.get(re.sub(r"\[\d+\]$", "", pin))

    def view(self, name):
        """Chains, flops and clock gates of one module, traced once."""
        if name not in self.views:
            self.views[name] = ModuleView(self, self.modules[name])
        return self.views[name]


class ModuleView:
    def __init__(self, design, module):
        self.design = design
        self.module = module
        self.parent = {}
        for target, source in module.aliases:
            self.join(target, source)
        self.drivers = {}
        self.loads = {}
        self.flops = {}
        self.gates = {}
        self.submodules = {}
        self.port_bits = {}
        self.connections = {name: connections for _, name, connections in module.instances}
        for port in module.ports:
            for bit in module.bits(port):
                self.port_bits[self.find(bit)] = (module.directions[port], bit)
        for master, name, connections in module.instances:
            if master in design.modules:
                self.submodules[name] = master
            kind = design.cells[master]["kind"] if master in design.cells else None
            if kind in ("flop", "scan_flop"):
                self.flops[name] = {"master": master, "scan": kind == "scan_flop", "connections": connections}
            if kind == "gate":
                self.gates[name] = {"master": master, "connections": connections}
            for pin, bits in connections.items():
                if master in design.modules and len(bits) > 1:
                    names = design.modules[master].bits(pin)
                else:
                    names = [pin] * len(bits)
                direction = design.direction(master, pin)
                if direction is None:
                    raise BenchError("%s: pin %s of %s is unknown" % (module.name, pin, master))
                for pin_bit, net in zip(names, bits):
                    net = self.find(net)
                    if direction == "output":
                        if net in self.drivers:
                            raise BenchError("%s: net %s has two drivers" % (module.name, net))
                        self.drivers[net] = (master, name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((master, name, pin_bit))
        self.chains = {}
        for net, (direction, bit) in self.port_bits.items():
            if direction == "input" and re.fullmatch(r"scan_in(\[\d+\])?", bit):
                self.chains[bit] = self.trace(net, bit)
        self.trace_clocks()

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def join(self, target, source):
        target = self.find(target)
        source = self.find(source)
        if target != source:
            self.parent[target] = source

    def net_of(self, name, pin):
        return self.find(self.connections[name][pin][0])

    def trace(self, start, head):
        """Follow one chain from a scan input to a scan output port."""
        design = self.design
        links = []
        net = start
        parity = 0
        seen = set()
        while True:
            targets = []
            queue = [(net, parity)]
            visited = set()
            while queue:
                current, current_parity = queue.pop()
                if current in visited:
                    continue
                visited.add(current)
                port = self.port_bits.get(current)
                if port and port[0] == "output" and re.fullmatch(r"scan_out(\[\d+\])?", port[1]):
                    targets.append(("port", port[1], current_parity))
                for master, name, pin in self.loads.get(current, []):
                    if master in design.cells:
                        kind = design.cells[master]["kind"]
                        if kind in ("buffer", "inverter"):
                            output = design.cells[master]["outputs"][0]
                            queue.append((self.net_of(name, output), current_parity ^ (kind == "inverter")))
                        elif kind == "scan_flop" and pin == "SI":
                            targets.append(("flop", name, current_parity))
                    elif master in design.modules:
                        inner = design.view(master)
                        if pin in inner.chains:
                            targets.append(("module", (name, master, pin), current_parity))
            where = "/".join(links[-1]["path"]) if links else head
            if len(targets) != 1:
                found = ", ".join(str(target[1]) for target in targets) or "nothing"
                raise BenchError("%s: the chain from %s after %s reaches %s" % (self.module.name, head, where, found))
            kind, target, parity = targets[0]
            if kind == "port":
                return {"head": head, "tail": target, "links": links, "tail_parity": parity}
            if kind == "flop":
                if (target,) in seen:
                    raise BenchError("%s: the chain from %s loops at %s" % (self.module.name, head, target))
                seen.add((target,))
                links.append({"path": (target,), "parity": parity})
                net = self.find(self.flops[target]["connections"]["QN"][0])
                parity = 1
                continue
            name, master, pin = target
            inner = design.view(master).chains[pin]
            if not inner["links"]:
                raise BenchError("%s: %s has an empty chain" % (self.module.name, name))
            for index, link in enumerate(inner["links"]):
                path = (name,) + link["path"]
                if path in seen:
                    raise BenchError("%s: the chain from %s loops at %s" % (self.module.name, head, path))
                seen.add(path)
                links.append({"path": path, "parity": link["parity"] ^ (parity if index == 0 else 0)})
            net = self.net_of(name, inner["tail"])
            parity = inner["tail_parity"]

    def clock_source(self, net, name):
        """Walk back from a clock pin to a port, through buffers and at most one gate."""
        design = self.design
        parity = 0
        gate = None
        for _ in range(64):
            if net in self.port_bits:
                if parity:
                    raise BenchError("%s: %s is clocked on the falling edge" % (self.module.name, name))
                return self.port_bits[net][1], gate
            driver = self.drivers.get(net)
            if driver is None:
                raise BenchError("%s: the clock of %s is undriven" % (self.module.name, name))
            master, instance, pin = driver
            kind = design.cells.get(master, {}).get("kind")
            if kind in ("buffer", "inverter"):
                parity ^= kind == "inverter"
                net = self.net_of(instance, design.cells[master]["inputs"][0])
            elif kind == "gate" and gate is None:
                gate = instance
                net = self.net_of(instance, design.cells[master]["roles"]["clock"])
            else:
                raise BenchError("%s: the clock of %s comes from %s" % (self.module.name, name, instance))
        raise BenchError("%s: the clock of %s is too deep" % (self.module.name, name))

    def trace_clocks(self):
        """Find the clock port and the clock gate, if any, of every flop."""
        self.clock_gate = {}
        self.clock_ports = set()
        for name, flop in self.flops.items():
            clock_pin = self.design.cells[flop["master"]]["clock_pin"]
            port, self.clock_gate[name] = self.clock_source(self.find(flop["connections"][clock_pin][0]), name)
            self.clock_ports.add(port)
        for name, master in self.submodules.items():
            for pin in self.design.view(master).clock_ports:
                port, gate = self.clock_source(self.net_of(name, pin), name)
                if gate:
                    raise BenchError("%s: the clock of %s is gated" % (self.module.name, name))
                self.clock_ports.add(port)

    def all_gates(self, prefix=()):
        """Every clock gate below this module, by instance path, with its test pin."""
        result = {}
        for name, gate in self.gates.items():
            result[prefix + (name,)] = self.design.cells[gate["master"]]["roles"]["test"]
        for name, master in self.submodules.items():
            result.update(self.design.view(master).all_gates(prefix + (name,)))
        return result

    def all_flops(self, prefix=()):
        """Every flop below this module, by instance path."""
        result = {}
        for name in self.flops:
            result[prefix + (name,)] = (self, name)
        for name, master in self.submodules.items():
            result.update(self.design.view(master).all_flops(prefix + (name,)))
        return result


# BENCH

def reference(path):
    """A hierarchical reference from the bench to an instance of the netlist."""
    return "dut." + ".".join(part + " " if part.startswith("\\") else part for part in path)


def port_width(module, port):
    if port in module.ranges:
        high, low = module.ranges[port]
        return abs(high - low) + 1
    return 1


def write_bench(top, view, chains, flops, out_dir, extra):
    template_path = os.path.join(HERE, "scan_tb.sv.in")
    with open(template_path) as handle:
        template = handle.read()
    module = view.module
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        width = port_width(module, port)
        if port == "scan_en":
            value = "scan_en"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif direction == "input" and port in view.clock_ports:
            value = "clk"
        elif direction == "input" and port.endswith("rst_n"):
            value = "{%d{1'b1}}" % width
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append("    .%s(%s)" % (port, value))
    scan_width = port_width(module, "scan_in")

    checks = []
    for index, chain in enumerate(chains):
        links = chain["links"]
        length = len(links)
        polarity = []
        running = chain["tail_parity"]
        for link in reversed(links):
            polarity.append(running)
            running ^= link["parity"]
        polarity.reverse()
        head_polarity = (links[0]["parity"] ^ polarity[0]) if links else 0
        d_pins = []
        qn_pins = []
        clock_on = []
        for link in reversed(links):
            owner, name = flops[link["path"]]
            flop = reference(link["path"])
            d_pins.append(flop + ".D")
            qn_pins.append(flop + ".QN")
            gate = owner.clock_gate[name]
            if gate:
                roles = owner.design.cells[owner.gates[gate]["master"]]["roles"]
                gate_path = reference(link["path"][:-1] + (gate,))
                clock_on.append("(%s.%s | %s.%s)" % (gate_path, roles["enable"], gate_path, roles["test"]))
            else:
                clock_on.append("1'b1")
        bit = chain["bit"]
        polarity_hex = format(int("".join(str(value) for value in reversed(polarity)) or "0", 2), "x")
        checks.append("\n".join([
            "  // %s to %s" % (chain["head"], chain["tail"]),
            "  scan_chain_check #(",
            "    .NAME(\"%s\")," % chain["head"],
            "    .LENGTH(%d)," % length,
            "    .LOAD_CYCLES(LOAD_CYCLES),",
            "    .HEAD_POLARITY(1'b%d)," % head_polarity,
            "    .POLARITY(%d'h%s)," % (length, polarity_hex),
            "    .SEED(32'h%08x)" % (0x1234567 * (index + 1) & 0xFFFFFFFF | 1),
            "  ) u_chain_%d (" % index,
            "    .clk(clk),",
            "    .strobe(strobe),",
            "    .cycle(cycle),",
            "    .d({%s})," % ",\n        ".join(d_pins),
            "    .qn({%s})," % ",\n        ".join(qn_pins),
            "    .clock_on({%s})," % ",\n        ".join(clock_on),
            "    .scan_in(scan_in[%d])," % bit,
            "    .scan_out(scan_out[%d])," % bit,
            "    .passed(passed[%d])" % index,
            "  );",
        ]))

    gates = view.all_gates()
    gate_check = ""
    if gates:
        pins = ["%s.%s" % (reference(path), pin) for path, pin in sorted(gates.items())]
        gate_check = "\n".join([
            "  // CLOCK GATE TEST ENABLES",
            "  // Every gate must see scan_en in the same cycle, the capture cycle included.",
            "  wire [%d:0] gate_test = {%s};" % (len(pins) - 1, ",\n      ".join(pins)),
            "  int gate_errors = 0;",
            "",
            "  always @(posedge strobe)",
            "    if (gate_test !== {%d{scan_en}})" % len(pins),
            "      gate_errors <= gate_errors + 1;",
            "",
            "  final",
            "    $display(\"clock gates %%0d test enable errors %%0d\", %d, gate_errors);" % len(pins),
        ])

    longest = max(len(chain["links"]) for chain in chains)
    text = template
    for key, value in {
        "TOP": top,
        "SCAN_WIDTH": str(scan_width),
        "CHAINS": str(len(chains)),
        "LOAD_CYCLES": str(longest + extra),
        "LAST_CYCLE": str(2 * longest + extra + 4),
        "PORTS": ",\n".join(connections),
        "CHECKS": "\n\n".join(checks),
        "GATES": gate_check,
    }.items():
        text = text.replace("@%s@" % key, value)
    with open(os.path.join(out_dir, "scan_tb.sv"), "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write their bench.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lib/NLDM"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--extra", type=int, default=64)
    arguments = parser.parse_args()

    try:
        modules = {}
        for path in arguments.netlist:
            for name, module in parse_netlist(path).items():
                if name in modules:
                    raise BenchError("module %s is defined twice" % name)
                modules[name] = module
        if arguments.top not in modules:
            raise BenchError("no module %s in the netlists" % arguments.top)
        macros = {}
        for path in arguments.model:
            name, ports = model_ports(path)
            macros[name] = ports

        masters = set()
        for module in modules.values():
            for master, _, _ in module.instances:
                if master not in modules and master not in macros:
                    masters.add(master)
        libraries = sorted(glob.glob(os.path.join(arguments.liberty, "asap7sc7p5t_*_TT_*.lib*")))
        libraries = [path for path in libraries if "_SRAM_" not in path and "FAKE" not in path]
        cells, missing = read_liberty_cells(masters, libraries)
        physical = [name for name in missing if re.match(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$", name)]
        missing -= set(physical)
        if missing:
            raise BenchError("no Liberty cell for %s" % ", ".join(sorted(missing)))
        for cell in cells.values():
            cell["kind"] = cell_kind(cell)

        design = Design(modules, cells, macros)
        view = design.view(arguments.top)
        flops = view.all_flops()
        chains = []
        for head, chain in sorted(view.chains.items(), key=lambda item: item[0]):
            index = int(re.search(r"\[(\d+)\]", head).group(1)) if "[" in head else 0
            expected_tail = "scan_out[%d]" % index if "[" in head else "scan_out"
            if chain["tail"] != expected_tail:
                raise BenchError("the chain from %s ends at %s, not %s" % (head, chain["tail"], expected_tail))
            chain["bit"] = index
            chains.append(chain)
        if not chains:
            raise BenchError("%s has no scan input" % arguments.top)

        on_chain = set()
        for chain in chains:
            on_chain.update(link["path"] for link in chain["links"])
        plain = sorted(name for name, (owner, local) in flops.items() if not owner.flops[local]["scan"])
        if plain:
            raise BenchError("%d flops have no scan input, among them %s" % (len(plain), "/".join(plain[0])))
        stray = sorted(set(flops) - on_chain)
        if stray:
            raise BenchError("%d scan flops are on no chain, among them %s" % (len(stray), "/".join(stray[0])))

        os.makedirs(arguments.out, exist_ok=True)
        with open(os.path.join(arguments.out, "cells.v"), "w") as handle:
            for name in sorted(cells):
                handle.write(cell_model(cells[name]) + "\n\n")
            for name in sorted(physical):
                handle.write("module %s;\nendmodule\n\n" % name)
        write_bench(arguments.top, view, chains, flops, arguments.out, arguments.extra)
        summary = [{"head": chain["head"], "tail": chain["tail"], "length": len(chain["links"]),
                    "flops": ["/".join(link["path"]) for link in chain["links"]]} for chain in chains]
        gates = len(view.all_gates())
        with open(os.path.join(arguments.out, "chains.json"), "w") as handle:
            json.dump({"chains": summary, "gates": gates}, handle, indent=1)
        for chain in summary:
            print("%s: chain %s to %s, %d flops" % (arguments.top, chain["head"], chain["tail"], chain["length"]))
        print("%s: %d clock gates" % (arguments.top, gates))
    except BenchError as error:
        print(error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
