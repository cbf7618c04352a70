#!/usr/bin/env python3
import argparse
import collections
import gzip
import re
import sys


class ParseError(Exception):
    pass


# LIBERTY
GROUP = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;?")


class LibertyCell:
    def __init__(self):
        self.area = 0.0
        self.directions = {}
        self.clock_pins = set()
        self.functions = {}
        self.sequential = False
        self.clock_gate = False
        self.memory = False

    def kind(self):
        if self.memory:
            return "macro"
        if self.clock_gate:
            return "gate"
        if self.sequential:
            return "flop"
        if not self.directions:
            return "physical"
        inputs = [pin for pin, direction in self.directions.items() if direction == "input"]
        outputs = [pin for pin, direction in self.directions.items() if direction == "output"]
        if len(inputs) == 1 and len(outputs) == 1:
            function = self.functions.get(outputs[0], "").replace(" ", "").strip("()")
            if function in (inputs[0], "!" + inputs[0]):
                return "buffer"
        return "logic"


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        stack = []
        cell = None
        pin = None
        in_comment = False
        with opener(path, "rt") as handle:
            for line in handle:
                if in_comment:
                    if "*/" not in line:
                        continue
                    line = line.split("*/", 1)[1]
                    in_comment = False
                line = re.sub(r"/\*.*?\*/", "", line)
                if "/*" in line:
                    line, in_comment = line.split("/*", 1)[0], True
                if "{" not in line and "}" not in line and cell is None:
                    continue
                group = GROUP.match(line)
                if group:
                    kind, name = group.group(1), group.group(2).strip().strip('"')
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = LibertyCell()
                        cells[name] = cell
                    elif kind in ("pin", "bus") and cell is not None and len(stack) == 3:
                        pin = name
                    elif kind in ("ff", "latch") and cell is not None:
                        cell.sequential = True
                    elif kind == "memory" and cell is not None:
                        cell.memory = True
                elif cell is not None:
                    attribute = ATTRIBUTE.match(line)
                    if attribute:
                        key, value = attribute.group(1), attribute.group(2).strip()
                        if key == "area" and len(stack) == 2:
                            cell.area = float(value)
                        elif key == "clock_gating_integrated_cell":
                            cell.clock_gate = True
                        elif pin is not None and len(stack) == 3:
                            if key == "direction":
                                cell.directions[pin] = value
                            elif key == "clock" and value == "true":
                                cell.clock_pins.add(pin)
                            elif key == "function":
                                cell.functions[pin] = value
                for _ in range(line.count("}")):
                    if not stack:
                        raise ParseError(f"{path}: unbalanced braces")
                    kind = stack.pop()
                    if len(stack) == 2 and kind in ("pin", "bus"):
                        pin = None
                    if len(stack) == 1 and kind == "cell":
                        cell = None
        if stack:
            raise ParseError(f"{path}: file ends inside a group")
    return cells


# Without Liberty, pins and kinds are read from the ASAP7 cell names
ASAP7_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


def guessed_cell(name, pins):
    cell = LibertyCell()
    cell.memory = "_ASAP7_" not in name
    cell.clock_gate = name.startswith("ICG")
    cell.sequential = name.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC"))
    if name.startswith(("TAPCELL", "FILLER", "DECAP")):
        return cell
    for pin in pins:
        output = pin in ASAP7_OUTPUTS or pin.endswith("_out")
        cell.directions[pin] = "output" if output else "input"
    if name.startswith(("BUF", "INV", "CKINV", "HB")):
        inputs = [pin for pin in pins if cell.directions[pin] == "input"]
        cell.functions.update({pin: inputs[0] if inputs else "" for pin in pins if cell.directions[pin] == "output"})
    for pin in pins:
        if pin in ("CLK", "clk"):
            cell.clock_pins.add(pin)
    return cell


# VERILOG
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = {}


def tokenize(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in TOKEN.finditer(text):
        if match.group(1) is not None:
            tokens.append(("name", match.group(1), match.start()))
        elif match.group(2) is not None:
            tokens.append(("name", match.group(2), match.start()))
        elif match.group(3) is not None:
            tokens.append(("number", match.group(3), match.start()))
        else:
            tokens.append(("symbol", match.group(4), match.start()))
    return text, tokens


class Parser:
    def __init__(self, path):
        with open(path, errors="replace") as handle:
            self.text, self.tokens = tokenize(handle.read())
        self.path = path
        self.position = 0

    def fail(self, message):
        if self.position < len(self.tokens):
            offset = self.tokens[self.position][2]
            line = self.text.count("\n", 0, offset) + 1
            where = f"line {line}, at '{self.tokens[self.position][1]}'"
        else:
            where = "end of file"
        raise ParseError(f"{self.path}: {where}: {message}")

    def peek(self):
        if self.position >= len(self.tokens):
            return (None, None, None)
        return self.tokens[self.position]

    def take(self, kind=None, text=None):
        token = self.peek()
        if token[0] is None or (kind and token[0] != kind) or (text and token[1] != text):
            self.fail(f"expected {text or kind}")
        self.position += 1
        return token[1]

    def accept(self, text):
        if self.peek()[1] == text and self.peek()[0] == "symbol":
            self.position += 1
            return True
        return False

    def number(self):
        return int(self.take("number"))

    def parse(self):
        netlist = Netlist()
        while self.peek()[0] is not None:
            if netlist.module is not None:
                self.fail("more than one module; a flat netlist has one")
            self.module(netlist)
        if netlist.module is None:
            self.fail("no module")
        return netlist

    def module(self, netlist):
        self.take("name", "module")
        netlist.module = self.take("name")
        if self.accept("("):
            while not self.accept(")"):
                self.take("name")
                self.accept(",")
        self.take("symbol", ";")
        while True:
            keyword = self.take("name")
            if keyword == "endmodule":
                return
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration(netlist, keyword)
            elif keyword == "assign":
                left = self.expression(netlist)
                self.take("symbol", "=")
                right = self.expression(netlist)
                self.take("symbol", ";")
                if len(left) != len(right):
                    self.fail("assign with different widths")
                for target, source in zip(left, right):
                    if target is not None and source is not None:
                        netlist.aliases.setdefault(target, []).append(source)
            else:
                self.instance(netlist, keyword)

    def declaration(self, netlist, keyword):
        bounds = None
        if self.accept("["):
            high = self.number()
            self.take("symbol", ":")
            low = self.number()
            self.take("symbol", "]")
            bounds = (high, low)
        while True:
            name = self.take("name")
            if bounds:
                netlist.ranges[name] = bounds
            if keyword != "wire":
                netlist.ports[name] = keyword
            if not self.accept(","):
                break
        self.take("symbol", ";")

    def expression(self, netlist):
        if self.accept("{"):
            if self.peek()[0] == "number":
                count = self.number()
                inner = self.expression(netlist)
                self.take("symbol", "}")
                return inner * count
            bits = []
            while True:
                bits += self.expression(netlist)
                if self.accept("}"):
                    return bits
                self.take("symbol", ",")
        kind, text, _ = self.peek()
        if kind == "number":
            self.position += 1
            width = text.split("'")[0] if "'" in text else "32"
            return [None] * int(width or 32)
        name = self.take("name")
        if self.accept("["):
            high = self.number()
            low = high
            if self.accept(":"):
                low = self.number()
            self.take("symbol", "]")
            step = 1 if high >= low else -1
            return [f"{name}[{index}]" for index in range(high, low - step, -step)]
        if name in netlist.ranges:
            high, low = netlist.ranges[name]
            step = 1 if high >= low else -1
            return [f"{name}[{index}]" for index in range(high, low - step, -step)]
        return [name]

    def instance(self, netlist, cell_type):
        if self.peek()[1] == "#":
            self.fail("parameterized instance; a flat netlist has only leaf cells")
        name = self.take("name")
        self.take("symbol", "(")
        connections = []
        while not self.accept(")"):
            self.take("symbol", ".")
            pin = self.take("name")
            self.take("symbol", "(")
            bits = [] if self.peek()[1] == ")" else self.expression(netlist)
            self.take("symbol", ")")
            connections.append((pin, bits))
            if not self.accept(","):
                self.take("symbol", ")")
                break
        self.take("symbol", ";")
        netlist.instances.append((cell_type, name, connections))


# DEF
def read_def_components(path):
    components = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return components
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    components[match.group(1).replace("\\", "")] = match.group(2)
    raise ParseError(f"{path}: no COMPONENTS section")


# ATTRIBUTION
def unit_of(name, kind):
    # A clock gate or SRAM sits alone in its wrapper, so it belongs to the
    # unit around the wrapper
    parent = name.split(".")[:-2 if kind in ("gate", "macro") else -1]
    return parent[0] if parent else ""


def attribute(netlist, cells):
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for target, sources in netlist.aliases.items():
        for source in sources:
            parent[root(target)] = root(source)

    count = len(netlist.instances)
    kinds = [cells[cell_type].kind() for cell_type, _, _ in netlist.instances]
    drivers = collections.defaultdict(list)
    sinks = collections.defaultdict(list)
    inputs = [[] for _ in range(count)]
    outputs = [[] for _ in range(count)]
    clock_inputs = [[] for _ in range(count)]
    for index, (cell_type, name, connections) in enumerate(netlist.instances):
        cell = cells[cell_type]
        for pin, bits in connections:
            direction = cell.directions.get(pin)
            if direction is None:
                raise ParseError(f"{name}: {cell_type} has no pin {pin}")
            for bit in bits:
                if bit is None:
                    continue
                net = root(bit)
                if direction == "output":
                    drivers[net].append(index)
                    outputs[index].append(net)
                else:
                    sinks[net].append(index)
                    inputs[index].append(net)
                    if pin in cell.clock_pins:
                        clock_inputs[index].append(net)
    output_ports = set()
    for name, direction in netlist.ports.items():
        if direction != "output":
            continue
        if name in netlist.ranges:
            low, high = sorted(netlist.ranges[name])
            output_ports.update(root(f"{name}[{bit}]") for bit in range(low, high + 1))
        else:
            output_ports.add(root(name))

    # Registers, clock gates and macros keep the unit of their instance name
    labels = [unit_of(name, kind) if kind in ("flop", "gate", "macro") else None
              for kind, (_, name, _) in zip(kinds, netlist.instances)]
    seeds = [label is not None for label in labels]

    # Other cells first take the unit of the cells they drive
    def fanout_label(start):
        stack = [start]
        state = {}
        while stack:
            index = stack[-1]
            if labels[index] is not None or state.get(index) == "done":
                stack.pop()
                continue
            pending = [sink for net in outputs[index] for sink in sinks[net]
                       if labels[sink] is None and state.get(sink) is None]
            if pending and state.get(index) is None:
                state[index] = "open"
                stack.extend(pending)
                continue
            votes = collections.Counter()
            for net in outputs[index]:
                if net in output_ports:
                    votes[""] += 1
                for sink in sinks[net]:
                    if labels[sink] is not None:
                        votes[labels[sink]] += 1
            labels[index] = max(sorted(votes), key=votes.get) if votes else None
            state[index] = "done"
            stack.pop()

    for index in range(count):
        if labels[index] is None:
            fanout_label(index)

    # Then each cell follows most of its neighbours until nothing moves
    neighbours = []
    for index in range(count):
        around = [driver for net in inputs[index] for driver in drivers[net]]
        around += [sink for net in outputs[index] for sink in sinks[net]]
        neighbours.append(around)
    for _ in range(50):
        moved = 0
        for index in range(count):
            if seeds[index]:
                continue
            votes = collections.Counter(labels[other] for other in neighbours[index]
                                        if labels[other] is not None)
            if votes:
                best = max(sorted(votes), key=votes.get)
                if best != labels[index]:
                    labels[index] = best
                    moved += 1
        if moved == 0:
            break
    split = sum(1 for index in range(count) if not seeds[index] and
                len({labels[other] for other in neighbours[index]} - {None}) > 1)
    labels = [label if label is not None else "" for label in labels]

    # Clock tree buffers, traced back from the clock pins
    clock_nets = set()
    tree = set()
    stack = [net for nets in clock_inputs for net in nets]
    while stack:
        net = stack.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for driver in drivers[net]:
            if kinds[driver] == "buffer":
                tree.add(driver)
                stack.extend(inputs[driver])
    # The tree's dummy loads hang on clock nets and drive nothing
    for index in range(count):
        if kinds[index] == "buffer" and any(net in clock_nets for net in inputs[index]) \
                and not any(sinks[net] for net in outputs[index]):
            tree.add(index)
    return kinds, labels, tree, split


# REPORT
COLUMNS = ["flop", "logic", "buffer", "hold", "tree", "physical"]
HEADINGS = ["flops", "logic", "buf/inv", "hold", "clock tree", "tap/fill"]


def report(netlist, cells, physical):
    kinds, labels, tree, split = attribute(netlist, cells)
    rows = collections.defaultdict(collections.Counter)
    areas = collections.Counter()
    for index, (cell_type, name, _) in enumerate(netlist.instances):
        kind = kinds[index]
        # Hold repair in OpenROAD names its buffers holdN
        if index in tree:
            kind = "tree"
        elif kind == "buffer" and name.startswith("hold"):
            kind = "hold"
        row = {"gate": "clock gates", "macro": "SRAM macros"}.get(kind, labels[index] or "(top level)")
        rows[row][kind] += 1
        rows[row]["cells"] += 1
        areas[row] += cells[cell_type].area
    for cell_type, number in physical.items():
        row = "taps" if cell_type.startswith("TAPCELL") else "fill and decap"
        rows[row]["physical"] += number
        rows[row]["cells"] += number
        if cell_type in cells:
            areas[row] += cells[cell_type].area * number

    order = sorted(name for name in rows if name.startswith("u_"))
    order += [name for name in ("(top level)", "clock gates", "SRAM macros", "taps", "fill and decap")
              if name in rows]
    order += sorted(name for name in rows if name not in order)
    width = max(len(name) for name in order + ["total"])
    print(f"{'unit':<{width}} {'cells':>7} " + " ".join(f"{heading:>10}" for heading in HEADINGS)
          + f" {'area um2':>10}")
    total = collections.Counter()
    for name in order + ["total"]:
        counts = total if name == "total" else rows[name]
        area = sum(areas.values()) if name == "total" else areas.get(name)
        print(f"{name:<{width}} {counts['cells']:>7} "
              + " ".join(f"{counts[column]:>10}" for column in COLUMNS)
              + (f" {area:>10.1f}" if area is not None else f" {'-':>10}"))
        if name != "total":
            total.update(rows[name])
    print(f"\n{split} cells outside registers have neighbours in more than one unit.")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--def", dest="def_path")
    arguments = parser.parse_args()
    try:
        netlist = Parser(arguments.netlist).parse()
        if not netlist.instances:
            raise ParseError(f"{arguments.netlist}: no cells")
        cells = read_liberty(arguments.liberty)
        pins = collections.defaultdict(set)
        for cell_type, _, connections in netlist.instances:
            pins[cell_type].update(pin for pin, _ in connections)
        for cell_type, used in pins.items():
            if cell_type not in cells:
                if arguments.liberty:
                    raise ParseError(f"{cell_type} is in none of the Liberty files")
                cells[cell_type] = guessed_cell(cell_type, used)
        physical = collections.Counter()
        if arguments.def_path:
            components = read_def_components(arguments.def_path)
            names = {name for _, name, _ in netlist.instances}
            others = {name: cell_type for name, cell_type in components.items() if name not in names}
            if len(components) - len(others) != len(names):
                raise ParseError(f"{arguments.def_path}: does not hold the netlist's cells")
            for cell_type in others.values():
                if not cell_type.startswith(("TAPCELL", "FILLER", "DECAP")):
                    raise ParseError(f"{arguments.def_path}: {cell_type} is in the DEF only")
                physical[cell_type] += 1
        report(netlist, cells, physical)
    except (ParseError, OSError, ValueError) as error:
        print(f"cell_count: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
