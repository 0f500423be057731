#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# sram_input_check.py
# SRAM input cones free of asynchronous clears
# -----------------------------------------------------------------------------
"""Trace every data and control input of each SRAM macro in a gate-level
netlist back through combinational cells to the flip-flops and latches that
drive it, and fail when one of them has an asynchronous clear or set on a
net that is not a constant. Such a clear can move a macro input between
clock edges, inside the macro's setup and hold window. The macros are the
cells that the Liberty files describe with a memory group, and their clock
pins are left out."""

import argparse
import re
import sys
from collections import defaultdict


class CheckError(Exception):
    pass


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'\s*(?:"((?:[^"\\]|\\.)*)"|([{};:(),])|([^\s{};:(),"]+))', re.S)


def liberty_tokens(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    position = 0
    while True:
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise CheckError(f"{path}: unreadable Liberty at offset {position}")
            return
        position = match.end()
        if match.group(1) is not None:
            yield ("string", match.group(1))
        elif match.group(2) is not None:
            yield ("punct", match.group(2))
        else:
            yield ("word", match.group(3))


def read_liberty(path):
    with open(path) as handle:
        tokens = list(liberty_tokens(handle.read(), path))
    root = Group("root", [])
    stack = [root]
    index = 0
    statement = []
    while index < len(tokens):
        kind, value = tokens[index]
        index += 1
        # The kit's SRAM Liberty leaves out some semicolons, before a brace
        # and after a simple attribute.
        if kind == "punct" and value == "}" and statement:
            index -= 1
            kind, value = "punct", ";"
        elif kind == "punct" and value == "}":
            if len(stack) == 1:
                raise CheckError(f"{path}: unbalanced group near token {index}")
            stack.pop()
            continue
        if kind == "punct" and value in "{;":
            if not statement:
                if value == ";":
                    continue
                raise CheckError(f"{path}: group without a name near token {index}")
            name = statement[0][1]
            if len(statement) >= 3 and statement[1] == ("punct", ":"):
                stack[-1].attributes[name] = " ".join(item[1] for item in statement[2:])
            elif len(statement) >= 3 and statement[1] == ("punct", "(") and statement[-1] == ("punct", ")"):
                args = [item[1] for item in statement[2:-1] if item != ("punct", ",")]
                if value == "{":
                    group = Group(name, args)
                    stack[-1].groups.append(group)
                    stack.append(group)
                else:
                    stack[-1].attributes.setdefault(name, " ".join(args))
            else:
                raise CheckError(f"{path}: unreadable statement '{' '.join(item[1] for item in statement)}'")
            statement = []
            continue
        if len(statement) == 3 and statement[1] == ("punct", ":") and kind == "word":
            stack[-1].attributes[statement[0][1]] = statement[2][1]
            statement = []
        statement.append((kind, value))
    if len(stack) != 1 or statement:
        raise CheckError(f"{path}: the file ends inside a group")
    return root


def expression_names(expression):
    return set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression or ""))


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.clocks = set()
        self.buses = {}
        self.async_pins = set()
        self.sequential = False
        self.macro = False
        self.constant = False
        self.known = True


def bus_bits(bus, types):
    width = None
    bus_type = bus.attributes.get("bus_type")
    if bus_type in types:
        first, last = types[bus_type]
        step = 1 if last >= first else -1
        width = list(range(first, last + step, step))
    if width is None:
        raise CheckError(f"bus {bus.args[0]} has no readable bus_type")
    return [f"{bus.args[0]}[{bit}]" for bit in width]


def library_types(library):
    types = {}
    for group in library.children("type"):
        try:
            first = int(group.attributes["bit_from"])
            last = int(group.attributes["bit_to"])
        except (KeyError, ValueError):
            continue
        types[group.args[0]] = (first, last)
    return types


def read_cells(paths):
    cells = {}
    for path in paths:
        root = read_liberty(path)
        libraries = root.children("library")
        if not libraries:
            raise CheckError(f"{path}: no library group")
        for library in libraries:
            types = library_types(library)
            for group in library.children("cell"):
                cell = Cell(group.args[0])
                types_here = dict(types)
                types_here.update(library_types(group))
                pins = [(pin.args[0], pin) for pin in group.children("pin")]
                for bus in group.children("bus"):
                    cell.buses[bus.args[0]] = bus_bits(bus, types_here)
                    for bit in cell.buses[bus.args[0]]:
                        pins.append((bit, bus))
                for name, pin in pins:
                    direction = pin.attributes.get("direction")
                    if direction == "input":
                        cell.inputs.append(name)
                    elif direction in ("output", "inout"):
                        cell.outputs.append(name)
                        if pin.attributes.get("function", "").strip() in ("0", "1"):
                            cell.constant = True
                    if pin.attributes.get("clock") == "true" or pin.attributes.get("clock_gate_clock_pin") == "true":
                        cell.clocks.add(name)
                for kind in ("ff", "latch", "ff_bank", "latch_bank"):
                    for storage in group.children(kind):
                        cell.sequential = True
                        for attribute in ("clear", "preset"):
                            cell.async_pins |= expression_names(storage.attributes.get(attribute))
                if group.children("statetable") or "clock_gating_integrated_cell" in group.attributes:
                    cell.sequential = True
                if group.children("memory"):
                    cell.macro = True
                    cell.sequential = True
                cells[cell.name] = cell
    return cells


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

NETLIST_TOKEN = re.compile(
    r"\s*(?:(\\\S+)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+)|(\d+)|([A-Za-z_][A-Za-z0-9_$]*)|(\S))", re.S)


def netlist_tokens(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = []
    position = 0
    while True:
        match = NETLIST_TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise CheckError(f"{path}: unreadable netlist at offset {position}")
            return tokens
        position = match.end()
        if match.group(1):
            tokens.append(("name", match.group(1)[1:]))
        elif match.group(2):
            tokens.append(("constant", match.group(2)))
        elif match.group(3):
            tokens.append(("number", match.group(3)))
        elif match.group(4):
            tokens.append(("name", match.group(4)))
        else:
            tokens.append(("punct", match.group(5)))


def constant_bits(literal):
    size, value = literal.split("'")
    width = int(size)
    value = value.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        raise CheckError(f"constant {literal} holds an unknown bit")
    number = int(digits, base)
    return [f"1'b{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else ("end", "")

    def ahead(self):
        token = self.peek()
        if token[0] == "end":
            raise CheckError(f"{self.path}: the netlist ends early")
        return token

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise CheckError(f"{self.path}: the netlist ends early")
        if expected is not None and token[1] != expected:
            raise CheckError(f"{self.path}: expected '{expected}' but read '{token[1]}' (token {self.index})")
        self.index += 1
        return token

    def name(self):
        kind, value = self.take()
        if kind != "name":
            raise CheckError(f"{self.path}: expected a name but read '{value}' (token {self.index})")
        return value

    def number(self):
        kind, value = self.take()
        if kind != "number":
            raise CheckError(f"{self.path}: expected a number but read '{value}' (token {self.index})")
        return int(value)

    def range(self):
        self.take("[")
        first = self.number()
        self.take(":")
        last = self.number()
        self.take("]")
        return first, last

    def modules(self):
        modules = {}
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                raise CheckError(f"{self.path}: '{self.peek()[1]}' outside a module")
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        self.take("module")
        module = Module(self.name())
        if self.ahead()[1] == "(":
            self.take("(")
            while self.ahead()[1] != ")":
                if self.ahead()[1] in ("input", "output", "inout"):
                    self.declaration(module)
                    continue
                module.ports.append(self.name())
                if self.ahead()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.ahead()[1] != "endmodule":
            keyword = self.ahead()[1]
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
                self.take(";")
            elif keyword == "assign":
                self.take("assign")
                while True:
                    left = self.expression()
                    self.take("=")
                    right = self.expression()
                    module.assigns.append((left, right))
                    if self.ahead()[1] != ",":
                        break
                    self.take(",")
                self.take(";")
            elif self.ahead()[0] == "name":
                self.instance(module)
            else:
                raise CheckError(f"{self.path}: unreadable statement at '{keyword}' in {module.name}")
        self.take("endmodule")
        return module

    def declaration(self, module):
        direction = self.take()[1]
        if self.ahead()[1] in ("wire", "reg"):
            self.take()
        span = self.range() if self.ahead()[1] == "[" else None
        while True:
            name = self.name()
            module.ranges[name] = span
            if direction in ("input", "output", "inout"):
                module.directions[name] = direction
                if name not in module.ports:
                    module.ports.append(name)
            if self.ahead()[1] != ",":
                return
            following = self.tokens[self.index + 1][1] if self.index + 1 < len(self.tokens) else ""
            if following in ("input", "output", "inout"):
                self.take(",")
                return
            self.take(",")

    def instance(self, module):
        cell = self.name()
        if self.ahead()[1] == "#":
            raise CheckError(f"{self.path}: parameters on instance of {cell} are not read")
        name = self.name()
        if self.ahead()[1] == "[":
            raise CheckError(f"{self.path}: instance array {name} is not read")
        self.take("(")
        connections = {}
        while self.ahead()[1] != ")":
            if self.ahead()[1] != ".":
                raise CheckError(f"{self.path}: connection by position on {name} is not read")
            self.take(".")
            pin = self.name()
            self.take("(")
            connections[pin] = self.expression() if self.ahead()[1] != ")" else []
            self.take(")")
            if self.ahead()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections))

    def expression(self):
        # A list of bit terms, most significant first. Names without an index
        # are expanded against their declaration later.
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            if self.tokens[self.index + 1][1] == "{" and self.peek()[0] == "number":
                raise CheckError(f"{self.path}: replication is not read")
            bits = []
            while True:
                bits.extend(self.expression())
                if self.peek()[1] == "}":
                    break
                self.take(",")
            self.take("}")
            return bits
        if kind == "constant":
            self.take()
            return [("const", bit) for bit in constant_bits(value)]
        if kind == "name":
            name = self.name()
            if self.peek()[1] == "[":
                self.take("[")
                first = self.number()
                if self.peek()[1] == ":":
                    self.take(":")
                    last = self.number()
                    self.take("]")
                    step = -1 if first >= last else 1
                    return [("bit", name, bit) for bit in range(first, last + step, step)]
                self.take("]")
                return [("bit", name, first)]
            return [("whole", name)]
        raise CheckError(f"{self.path}: unreadable expression at '{value}'")


def expand(module, terms, scope):
    bits = []
    for term in terms:
        if term[0] == "const":
            bits.append(term[1])
        elif term[0] == "bit":
            bits.append(f"{scope}{term[1]}[{term[2]}]")
        else:
            span = module.ranges.get(term[1])
            if span is None:
                bits.append(f"{scope}{term[1]}")
            else:
                first, last = span
                step = -1 if first >= last else 1
                bits.extend(f"{scope}{term[1]}[{bit}]" for bit in range(first, last + step, step))
    return bits


class Design:
    def __init__(self):
        self.aliases = {}
        self.instances = []
        self.ports = set()

    def find(self, net):
        root = net
        while self.aliases.get(root, root) != root:
            root = self.aliases[root]
        while self.aliases.get(net, net) != root:
            self.aliases[net], net = root, self.aliases[net]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        # constants stay the representative of their class
        if second.startswith("1'b"):
            first, second = second, first
        self.aliases[second] = first


def flatten(modules, top, cells):
    design = Design()
    module = modules[top]
    for port in module.ports:
        for bit in expand(module, [("whole", port)], ""):
            design.ports.add(bit)
    elaborate(modules, cells, module, "", design, 0)
    return design


def elaborate(modules, cells, module, scope, design, depth):
    if depth > 64:
        raise CheckError("module hierarchy deeper than 64 levels")
    for left, right in module.assigns:
        left_bits = expand(module, left, scope)
        right_bits = expand(module, right, scope)
        if len(left_bits) != len(right_bits):
            raise CheckError(f"assign of {len(right_bits)} bits to {len(left_bits)} in {module.name}")
        for target, source in zip(left_bits, right_bits):
            design.join(source, target)
    for cell_name, name, connections in module.instances:
        if cell_name in modules:
            child = modules[cell_name]
            for pin, terms in connections.items():
                outer = expand(module, terms, scope)
                inner = expand(child, [("whole", pin)], f"{scope}{name}/")
                if pin not in child.ranges and pin not in child.directions:
                    raise CheckError(f"{cell_name} has no port {pin}")
                if len(outer) != len(inner):
                    raise CheckError(f"port {pin} of {scope}{name} joins {len(outer)} bits to {len(inner)}")
                for outside, inside in zip(outer, inner):
                    design.join(outside, inside)
            elaborate(modules, cells, child, f"{scope}{name}/", design, depth + 1)
        else:
            cell = cells.get(cell_name)
            pins = {}
            for pin, terms in connections.items():
                bits = expand(module, terms, scope)
                if cell is not None and pin in cell.buses:
                    if len(bits) != len(cell.buses[pin]):
                        raise CheckError(f"bus {pin} of {scope}{name} takes {len(bits)} bits")
                    pins.update(zip(cell.buses[pin], bits))
                elif len(bits) == 1:
                    pins[pin] = bits[0]
                elif bits:
                    raise CheckError(f"pin {pin} of {scope}{name} takes {len(bits)} bits")
            design.instances.append((cell_name, f"{scope}{name}", pins))


# -----------------------------------------------------------------------------
# Cones
# -----------------------------------------------------------------------------

def check(design, cells):
    drivers = defaultdict(list)
    unknown = set()
    for index, (cell_name, name, pins) in enumerate(design.instances):
        cell = cells.get(cell_name)
        if cell is None:
            unknown.add(cell_name)
            continue
        for pin in cell.outputs:
            if pin in pins:
                drivers[design.find(pins[pin])].append((index, pin))
    for port in design.ports:
        drivers[design.find(port)].append((None, port))

    def is_constant(net):
        net = design.find(net)
        if net.startswith("1'b"):
            return True
        sources = drivers.get(net, [])
        return len(sources) == 1 and sources[0][0] is not None and \
            cells[design.instances[sources[0][0]][0]].constant

    macros = [(index, instance) for index, instance in enumerate(design.instances)
              if instance[0] in cells and cells[instance[0]].macro]
    if not macros:
        raise CheckError("no SRAM macro in the netlist")

    problems = []
    violations = defaultdict(set)
    flops = set()
    ports = set()
    macro_pins = 0
    cone_cache = {}

    def cone(net):
        # flops and latches, ports and faults reached from one net, through
        # combinational cells only
        root = design.find(net)
        if root in cone_cache:
            return cone_cache[root]
        reached = set()
        seen = set()
        pending = [root]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("1'b"):
                continue
            sources = drivers.get(current, [])
            if not sources:
                reached.add(("undriven", current))
                continue
            if len(sources) > 1:
                reached.add(("multiple", current))
            for index, pin in sources:
                if index is None:
                    reached.add(("port", pin))
                    continue
                cell_name, name, pins = design.instances[index]
                cell = cells[cell_name]
                if cell.constant:
                    continue
                if cell.sequential:
                    reached.add(("storage", index))
                    continue
                for input_pin in cell.inputs:
                    if input_pin not in pins:
                        reached.add(("open", f"{name}/{input_pin}"))
                    else:
                        pending.append(design.find(pins[input_pin]))
        cone_cache[root] = reached
        return reached

    for index, (cell_name, name, pins) in macros:
        cell = cells[cell_name]
        for pin in cell.inputs:
            if pin in cell.clocks:
                continue
            if pin not in pins:
                problems.append(f"{name}/{pin} is not connected")
                continue
            macro_pins += 1
            for kind, item in cone(pins[pin]):
                if kind == "storage":
                    storage_name = design.instances[item][1]
                    storage = cells[design.instances[item][0]]
                    if storage.macro:
                        continue
                    flops.add(item)
                    storage_pins = design.instances[item][2]
                    for async_pin in sorted(storage.async_pins):
                        net = storage_pins.get(async_pin)
                        if net is None:
                            problems.append(f"{storage_name}/{async_pin} is not connected")
                        elif not is_constant(net):
                            violations[(item, async_pin, design.find(net))].add(f"{name}/{pin}")
                elif kind == "port":
                    ports.add(item)
                else:
                    problems.append(f"{name}/{pin} reaches a {kind} net {item}")

    if unknown:
        problems.append("cells missing from the Liberty files: " + ", ".join(sorted(unknown)))
    return macros, macro_pins, flops, ports, violations, sorted(set(problems))


def compress(pins):
    # u_a/A_ADDR[0] ... u_a/A_ADDR[8] is written as u_a/A_ADDR[8:0]
    buses = defaultdict(list)
    singles = []
    for pin in pins:
        match = re.match(r"(.*)\[(\d+)\]$", pin)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
        else:
            singles.append(pin)
    parts = sorted(singles)
    for bus, bits in sorted(buses.items()):
        bits.sort()
        runs = []
        for bit in bits:
            if runs and bit == runs[-1][1] + 1:
                runs[-1][1] = bit
            else:
                runs.append([bit, bit])
        parts.extend(f"{bus}[{last}:{first}]" if last != first else f"{bus}[{first}]" for first, last in reversed(runs))
    return parts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="gate-level Verilog netlist")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file of the cells and macros")
    parser.add_argument("--top", required=True, help="top module")
    arguments = parser.parse_args()

    try:
        cells = read_cells(arguments.liberty)
        with open(arguments.netlist) as handle:
            text = handle.read()
        modules = Parser(netlist_tokens(text, arguments.netlist), arguments.netlist).modules()
        if arguments.top not in modules:
            raise CheckError(f"{arguments.netlist}: no module {arguments.top}")
        design = flatten(modules, arguments.top, cells)
        macros, macro_pins, flops, ports, violations, problems = check(design, cells)
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"sram_input_check: {error}", file=sys.stderr)
        return 1

    print(f"{len(macros)} macros, {macro_pins} input pins, {len(flops)} flops and latches in their cones")
    if ports:
        print("ports in the cones: " + " ".join(compress(ports)))
    for (index, async_pin, net), pins in sorted(violations.items(), key=lambda item: design.instances[item[0][0]][1]):
        cell_name, name, _ = design.instances[index]
        print(f"FAIL {name} ({cell_name}) {async_pin} on {net} drives {' '.join(compress(pins))}")
    for problem in problems:
        print(f"FAIL {problem}")
    if violations or problems:
        print(f"sram_input_check: {len({key[0] for key in violations})} flops or latches with an asynchronous "
              f"clear or set drive SRAM inputs, {len(problems)} other faults")
        return 1
    print("every SRAM input is driven by flops and latches without an asynchronous clear or set")
    return 0


if __name__ == "__main__":
    sys.exit(main())
