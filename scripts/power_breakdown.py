#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_breakdown.py
# Layout power by unit, cell group and clock gating
# -----------------------------------------------------------------------------

import argparse
import collections
import csv
import math
import os
import re
import sys
import time

POWER_COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
COMPONENTS = ("internal", "switching", "leakage")

# Cells without signal pins, which the Verilog netlist of a layout leaves out
PHYSICAL_CELL = re.compile(r"sg13g2_(decap|fill|antenna)")
REGISTER_CELL = re.compile(r"sg13g2_(s?df|dl[hl])")
CLOCK_GATE_CELL = re.compile(r"sg13g2_s?lgcp_")
TEST_GATE_CELL = re.compile(r"sg13g2_slgcp_")
MACRO_CELL = re.compile(r"RM_")
TIE_CELL = re.compile(r"sg13g2_tie")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}
CLOCK_SINK_PINS = {"CLK", "A_CLK"}

# register types in synthesized names that carry an enable
ENABLE_TYPES = {"DFFE", "SDFFE", "SDFFCE", "DFFSRE", "ALDFFE", "DLATCH"}
REGISTER_TYPE = re.compile(r"\$_([A-Z]+)_")

KINDS = ("behind a gate", "enable multiplexer", "always clocked")
FULL_RATE = 0.99
RULES = ("name", "clock network", "fanout", "fanout, split", "fanin", "fanin, split",
         "ports only", "spare cell", "physical cell", "none")

GROUPS = ("clock network", "registers", "logic", "macros", "physical cells")

TOP = "top-level glue"
OCC = "OCCs and test muxes"
RESETS = "reset synchronizers"
SPARE = "spare cells"
CLOCK_TREE = "clock tree"
PHYSICAL = "physical cells"
UNATTRIBUTED = "unattributed"

UNIT_ORDER = (
    "u_register_file", "u_observer_engine", "u_output_scheduler", "u_input_fifo",
    "u_output_fifo", "u_update_engine", "u_ff_sequencer", "u_adc_capture",
    "u_ahb_bridge", "u_memory_arbiter",
    "memory_pair[0].u_table", "memory_pair[0].u_record",
    "memory_pair[1].u_table", "memory_pair[1].u_record",
    "memory_pair[2].u_table", "memory_pair[2].u_record",
    "memory_pair[3].u_table", "memory_pair[3].u_record",
)
UNIT_ALIAS = {
    "u_core_occ": OCC, "u_dac_occ": OCC, "u_adc_clock_mux": OCC, "u_ahb_clock_mux": OCC,
    "u_core_reset": RESETS, "u_dac_reset": RESETS, "u_adc_reset": RESETS,
    "u_frame_error_sync": TOP, "u_output_missing_sync": TOP,
}
TAIL_ORDER = (OCC, RESETS, TOP, SPARE, CLOCK_TREE, PHYSICAL, UNATTRIBUTED)


class InputError(Exception):
    pass


# -----------------------------------------------------------------------------
# Power table
# -----------------------------------------------------------------------------

def read_power_table(path):
    rows = {}
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise InputError(f"cannot read the power table: {error}")
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None:
            raise InputError(f"{path} is empty")
        missing = [name for name in POWER_COLUMNS if name not in header]
        if missing:
            raise InputError(f"{path} has no column {', '.join(missing)}")
        index = {name: header.index(name) for name in POWER_COLUMNS}
        for line, fields in enumerate(reader, start=2):
            if len(fields) != len(header):
                raise InputError(f"{path}:{line}: {len(fields)} fields, the header has {len(header)}")
            name = fields[index["instance"]]
            if name in rows:
                raise InputError(f"{path}:{line}: instance {name} is listed twice")
            try:
                values = [float(fields[index[f"{part}_w"]]) for part in COMPONENTS + ("total",)]
            except ValueError:
                raise InputError(f"{path}:{line}: a power value of {name} is not a number")
            if not all(math.isfinite(value) for value in values):
                raise InputError(f"{path}:{line}: a power value of {name} is not finite")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise InputError(f"{path}:{line}: the total of {name} is not the sum of its parts")
            rows[name] = (fields[index["cell"]], [value * 1e3 for value in values[:3]])
    if not rows:
        raise InputError(f"{path} lists no instance")
    return rows


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | \\(?P<escaped>\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>.)
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"}


class Netlist:

    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.ranges = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = collections.defaultdict(list)
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise InputError(f"cannot read the netlist: {error}")
        self.tokens = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind == "skip":
                continue
            value = match.group(kind)
            if kind == "punct" and value == "\\":
                raise InputError(f"{path}: a lone backslash")
            self.tokens.append((kind, value))
        self.position = 0
        self.parse()
        self.connect()

    def fail(self, message):
        context = " ".join(value for _, value in self.tokens[self.position:self.position + 6])
        raise InputError(f"{self.path}: {message} near '{context}'")

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.fail("unexpected end")
        kind, value = self.tokens[self.position]
        if expected is not None and value != expected:
            self.fail(f"'{expected}' expected")
        self.position += 1
        return kind, value

    def identifier(self):
        kind, value = self.take()
        if kind not in ("name", "escaped"):
            self.fail("a name expected")
        return value

    def number(self):
        kind, value = self.take()
        if kind != "number" or "'" in value:
            self.fail("a plain number expected")
        return int(value)

    def parse(self):
        modules = 0
        while self.peek() is not None:
            if self.peek() != "module":
                self.fail("'module' expected")
            modules += 1
            if modules > 1:
                self.fail("a second module: the netlist must be flat")
            self.take()
            self.identifier()
            while self.peek() != ";":
                if self.take()[1] in DECLARATIONS:
                    self.fail("port declarations in the module header are not read")
            self.take(";")
            while self.peek() != "endmodule":
                word = self.peek()
                if word is None:
                    self.fail("no endmodule")
                if word in DECLARATIONS:
                    self.declaration()
                elif word == "assign":
                    self.fail("assign statements are not read")
                else:
                    self.instance()
            self.take("endmodule")
        if modules == 0:
            raise InputError(f"{self.path}: no module")

    def declaration(self):
        _, kind = self.take()
        if self.peek() in ("wire", "reg"):
            self.take()
        bounds = None
        if self.peek() == "[":
            self.take()
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            bounds = (high, low)
        while True:
            name = self.identifier()
            bits = self.expand(name, bounds)
            if bounds is not None:
                self.ranges[name] = bounds
            if kind == "input":
                self.inputs.update(bits)
            elif kind == "output":
                self.outputs.update(bits)
            elif kind == "inout":
                self.fail("inout ports are not read")
            if self.peek() == ",":
                self.take()
                continue
            self.take(";")
            return

    @staticmethod
    def expand(name, bounds):
        if bounds is None:
            return [name]
        high, low = bounds
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression(self):
        word = self.peek()
        if word == "{":
            self.take()
            if self.tokens[self.position][0] == "number" and self.tokens[self.position + 1][1] == "{":
                count = self.number()
                inner = self.expression()
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression())
                if self.peek() == ",":
                    self.take()
                    continue
                self.take("}")
                return bits
        kind, value = self.take()
        if kind == "number":
            if "'" in value:
                width = value.split("'")[0]
                return [None] * (int(width) if width else 1)
            return [None]
        if kind not in ("name", "escaped"):
            self.fail("a net expected")
        if self.peek() == "[":
            self.take()
            high = self.number()
            if self.peek() == ":":
                self.take()
                low = self.number()
                self.take("]")
                return self.expand(value, (high, low))
            self.take("]")
            return [f"{value}[{high}]"]
        if value in self.ranges:
            return self.expand(value, self.ranges[value])
        return [value]

    def instance(self):
        master = self.identifier()
        if self.peek() == "#":
            self.take()
            self.take("(")
            depth = 1
            while depth:
                value = self.take()[1]
                depth += {"(": 1, ")": -1}.get(value, 0)
        name = self.identifier()
        if name in self.cells:
            self.fail(f"instance {name} is declared twice")
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() != ".":
                self.fail(f"instance {name} is connected by position")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.cells[name] = (master, pins)

    def connect(self):
        for net in self.inputs:
            self.driver[net] = (None, net)
        for net in self.outputs:
            self.loads[net].append((None, net))
        for name, (master, pins) in self.cells.items():
            for pin, nets in pins.items():
                for net in nets:
                    if net is None:
                        continue
                    if pin in OUTPUT_PINS:
                        if net in self.driver:
                            raise InputError(f"{self.path}: net {net} has two drivers")
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
        undriven = [net for net in self.loads if net not in self.driver]
        if undriven:
            raise InputError(f"{self.path}: {len(undriven)} nets have loads but no driver, "
                             f"such as {undriven[0]}")
        self.tokens = None

    def output_nets(self, name):
        _, pins = self.cells[name]
        return [net for pin, nets in pins.items() if pin in OUTPUT_PINS for net in nets if net]

    def input_nets(self, name):
        _, pins = self.cells[name]
        return [net for pin, nets in pins.items() if pin not in OUTPUT_PINS for net in nets if net]


# -----------------------------------------------------------------------------
# Clock network
# -----------------------------------------------------------------------------

# pins that pass a clock, the functional one first
def clock_inputs(master):
    if re.match(r"sg13g2_(buf|inv|dlygate)", master):
        return ("A",)
    if re.match(r"sg13g2_mux2_", master):
        return ("A0", "A1")
    if CLOCK_GATE_CELL.match(master):
        return ("CLK",)
    return ()


# cells between the clock ports and the clock pins of registers and macros
class ClockNetwork:

    def __init__(self, netlist):
        self.netlist = netlist
        self.cells = set()
        self.sinks = []
        self.roots = {}
        for name, (master, pins) in netlist.cells.items():
            if REGISTER_CELL.match(master) or MACRO_CELL.match(master):
                for pin in CLOCK_SINK_PINS & set(pins):
                    if pins[pin] and pins[pin][0]:
                        self.sinks.append((name, pins[pin][0]))
        for _, net in self.sinks:
            self.mark(net)

    def mark(self, net):
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            name, _ = self.netlist.driver[net]
            if name is None:
                continue
            master, pins = self.netlist.cells[name]
            through = clock_inputs(master)
            if not through:
                continue
            self.cells.add(name)
            for pin in through:
                if pins.get(pin) and pins[pin][0]:
                    stack.append(pins[pin][0])

    # functional root of a clock net, and whether a synthesis gate lies between
    def root(self, net):
        first = net
        path = []
        while net not in self.roots:
            name, _ = self.netlist.driver[net]
            if name is None or name not in self.cells:
                self.roots[net] = (net if name is None else f"driven by {name}", False)
                break
            master, pins = self.netlist.cells[name]
            path.append((net, bool(TEST_GATE_CELL.match(master))))
            nets = pins.get(clock_inputs(master)[0])
            if not nets or nets[0] is None:
                self.roots[net] = (f"open input of {name}", False)
                path.pop()
                break
            net = nets[0]
        root, behind = self.roots[net]
        for step, gate in reversed(path):
            behind = behind or gate
            self.roots[step] = (root, behind)
        return self.roots[first]

    # sinks by unit below every clock cell
    def sink_units(self, unit_of_sink):
        below = {}

        def count(net):
            if net in below:
                return below[net]
            total = collections.Counter()
            below[net] = total
            for name, pin in self.netlist.loads.get(net, ()):
                if name is None:
                    continue
                if name in self.cells and pin in clock_inputs(self.netlist.cells[name][0]):
                    for out in self.netlist.output_nets(name):
                        total.update(count(out))
                elif pin in CLOCK_SINK_PINS:
                    total[unit_of_sink(name)] += 1
            return total

        sys.setrecursionlimit(max(10000, sys.getrecursionlimit()))
        result = {}
        for name in self.cells:
            total = collections.Counter()
            for out in self.netlist.output_nets(name):
                total.update(count(out))
            result[name] = total
        return result


# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------

def unit_by_name(name):
    base = name.split("$", 1)[0]
    parts = base.split(".")
    if len(parts) == 1:
        return TOP
    head = parts[0]
    if head.startswith("memory_pair["):
        return f"{head}.{parts[1]}"
    return UNIT_ALIAS.get(head, head)


def is_spare(name):
    return name.startswith("spare_c")


# most votes, ties to the first name
def pick(votes):
    best = max(votes.values())
    winners = sorted(unit for unit, count in votes.items() if count == best)
    return winners[0], len(votes) > 1, len(winners) > 1


def attribute(netlist, clocks):
    unit = {}
    rule = {}
    cells = netlist.cells

    # registers, macros, clock cells and unused spares
    for name, (master, _) in cells.items():
        spare = is_spare(name)
        used = spare and not TIE_CELL.match(master) and any(
            netlist.loads.get(net) for net in netlist.output_nets(name))
        if spare and not used:
            unit[name], rule[name] = SPARE, "spare cell"
        elif spare:
            continue
        elif REGISTER_CELL.match(master) or MACRO_CELL.match(master):
            unit[name], rule[name] = unit_by_name(name), "name"
        elif name in clocks.cells and "." in name:
            unit[name], rule[name] = unit_by_name(name), "name"
        elif name in clocks.cells:
            unit[name], rule[name] = CLOCK_TREE, "clock network"

    # An unnamed clock cell votes for the unit of most of its sinks, so that
    # the enable logic of a clock gate joins the registers behind the gate.
    sink_counts = clocks.sink_units(lambda name: unit.get(name, UNATTRIBUTED))
    vote_unit = {}
    for name in clocks.cells:
        counts = sink_counts[name]
        named = rule[name] == "name"
        vote_unit[name] = pick(counts)[0] if counts and not named else unit[name]

    def voter(name):
        if name is None or name not in unit:
            return None
        owner = vote_unit.get(name, unit[name])
        return None if owner in (SPARE, CLOCK_TREE, UNATTRIBUTED) else owner

    def fanout_votes(name):
        votes = collections.Counter()
        for net in netlist.output_nets(name):
            for load, _ in netlist.loads.get(net, ()):
                owner = voter(load)
                if owner:
                    votes[owner] += 1
        return votes

    def fanin_votes(name):
        votes = collections.Counter()
        for net in netlist.input_nets(name):
            owner = voter(netlist.driver[net][0])
            if owner:
                votes[owner] += 1
        return votes

    # graph of the cells left
    open_cells = [name for name in cells if name not in unit]
    successors = {name: set() for name in open_cells}
    predecessors = {name: set() for name in open_cells}
    for name in open_cells:
        for net in netlist.output_nets(name):
            for load, _ in netlist.loads.get(net, ()):
                if load in successors:
                    successors[name].add(load)
                    predecessors[load].add(name)

    def settle(names, first, then, votes_of, label, tied_too):
        members = set(names)
        waiting = {name: len(first[name] & members) for name in names}
        ready = collections.deque(sorted(name for name in names if waiting[name] == 0))
        done = set()
        while True:
            while ready:
                name = ready.popleft()
                if name in done:
                    continue
                done.add(name)
                votes = votes_of(name)
                if votes:
                    winner, split, tied = pick(votes)
                    if tied_too or not tied:
                        unit[name] = winner
                        rule[name] = label + (", split" if split else "")
                for other in then[name] & members:
                    waiting[other] -= 1
                    if waiting[other] == 0:
                        ready.append(other)
            # a loop through a used spare flop opens at its first cell with a vote
            stuck = sorted(name for name in names if name not in done and votes_of(name))
            if not stuck:
                return
            ready.append(stuck[0])

    # A tie among the loads, such as a bus to all four tables, is left to the
    # drivers, and a cell that no driver decides goes back to its loads.
    settle(open_cells, successors, predecessors, fanout_votes, "fanout", False)
    rest = [name for name in open_cells if name not in unit]
    settle(rest, predecessors, successors, fanin_votes, "fanin", True)
    rest = [name for name in open_cells if name not in unit]
    settle(rest, successors, predecessors, fanout_votes, "fanout", True)

    # cells that join ports alone
    for name in open_cells:
        if name in unit:
            continue
        nets = netlist.output_nets(name) + netlist.input_nets(name)
        ports_only = all(netlist.driver[net][0] is None or
                         all(load is None for load, _ in netlist.loads.get(net, ()))
                         for net in nets)
        unit[name], rule[name] = (TOP, "ports only") if ports_only else (UNATTRIBUTED, "none")
    return unit, rule


def group_of(master, name, clocks):
    if PHYSICAL_CELL.match(master):
        return "physical cells"
    if MACRO_CELL.match(master):
        return "macros"
    if REGISTER_CELL.match(master):
        return "registers"
    if name in clocks.cells or CLOCK_GATE_CELL.match(master):
        return "clock network"
    return "logic"


# -----------------------------------------------------------------------------
# Activity
# -----------------------------------------------------------------------------

ACTIVITY_LINE = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}\s*$')


def read_activity(path):
    rates = {}
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read the activity: {error}")
    with handle:
        for line_number, line in enumerate(handle, start=1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY_LINE.match(line)
            if not match:
                raise InputError(f"{path}:{line_number}: activity line not understood")
            key = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                rates[key] = float(match.group(2))
            except ValueError:
                raise InputError(f"{path}:{line_number}: transition rate not a number")
    if not rates:
        raise InputError(f"{path} holds no activity")
    return rates


# -----------------------------------------------------------------------------
# SRAM accesses from the simulation
# -----------------------------------------------------------------------------

def read_accesses(path):
    macros = []
    window = phases = None
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read the SRAM accesses: {error}")
    with handle:
        for line in handle:
            if not line.startswith("SRAM "):
                continue
            fields = line.split()
            if fields[1] == "window":
                window = (float(fields[3]), float(fields[6]), int(fields[8]))
            elif fields[1] == "phase":
                phases = [int(fields[index]) for index in (3, 7, 11)]
            elif fields[1] == "pulse_rd":
                continue
            elif len(fields) == 12 and fields[1].isdigit():
                macros.append((fields[11], [int(value) for value in fields[1:11]]))
            else:
                raise InputError(f"{path}: SRAM line not understood: {line.strip()}")
    if window is None or phases is None or len(macros) != 8:
        raise InputError(f"{path}: no complete SRAM table (window, phases and 8 macros)")
    for name, values in macros:
        if values[6] != sum(phases) or values[8] or values[9]:
            raise InputError(f"{path}: {name} counts {values[6]} cycles against {sum(phases)}, "
                             f"{values[8]} in reset and {values[9]} unknown")
    return window, phases, macros


# -----------------------------------------------------------------------------
# Rounding that keeps the sums
# -----------------------------------------------------------------------------

# hundredths adding up to the rounded total or to a given one
def round_list(values, target=None):
    exact = [value * 100.0 for value in values]
    if target is None:
        target = round(sum(exact))
    floors = [math.floor(value) for value in exact]
    order = sorted(range(len(exact)), key=lambda index: floors[index] - exact[index])
    difference = target - sum(floors)
    if abs(difference) > len(exact):
        raise InputError("no rounding of the values meets their total")
    if difference >= 0:
        for index in order[:difference]:
            floors[index] += 1
    else:
        for index in order[difference:]:
            floors[index] -= 1
    return floors


# hundredths whose rows, columns and total all add up
def round_table(matrix, row_targets=None, column_targets=None):
    rows = len(matrix)
    columns = len(matrix[0])
    row_exact = [sum(row) for row in matrix]
    column_exact = [sum(row[column] for row in matrix) for column in range(columns)]
    if column_targets is not None:
        column_sums = list(column_targets)
        row_sums = row_targets or round_list(row_exact, sum(column_sums))
    else:
        row_sums = row_targets or round_list(row_exact)
        column_sums = round_list(column_exact, sum(row_sums))
    exact = [[value * 100.0 for value in row] for row in matrix]
    cells = [[math.floor(value) for value in row] for row in exact]
    row_need = [row_sums[row] - sum(cells[row]) for row in range(rows)]
    column_need = [column_sums[column] - sum(cells[row][column] for row in range(rows))
                   for column in range(columns)]
    if min(row_need + column_need) < 0:
        raise InputError("no rounding of the table keeps its sums")
    free = {(row, column) for row in range(rows) for column in range(columns)
            if exact[row][column] > cells[row][column]}
    taken = set()
    for row, column in sorted(free, key=lambda key: cells[key[0]][key[1]] - exact[key[0]][key[1]]):
        if row_need[row] > 0 and column_need[column] > 0:
            taken.add((row, column))
            row_need[row] -= 1
            column_need[column] -= 1

    # augmenting paths for what the greedy pass left
    def augment(row, visited):
        for column in range(columns):
            if (row, column) in free and (row, column) not in taken and column not in visited:
                visited.add(column)
                if column_need[column] > 0:
                    column_need[column] -= 1
                    taken.add((row, column))
                    return True
                for other in range(rows):
                    if (other, column) in taken and augment(other, visited):
                        taken.discard((other, column))
                        taken.add((row, column))
                        return True
        return False

    for row in range(rows):
        while row_need[row] > 0:
            if not augment(row, set()):
                raise InputError("no rounding of the table keeps its sums")
            row_need[row] -= 1
    for row, column in taken:
        cells[row][column] += 1
    return cells, row_sums, column_sums


def hundredths(value):
    sign = "-" if value < 0 else ""
    return f"{sign}{abs(value) // 100}.{abs(value) % 100:02d}"


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

class Report:

    def __init__(self):
        self.lines = []
        self.records = []

    def text(self, paragraph):
        self.lines.append(paragraph)
        self.lines.append("")

    def title(self, text):
        self.lines.extend([text, "-" * len(text), ""])

    def table(self, name, header, rows):
        cells = [header] + rows
        widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        self.lines.append(rule)
        self.lines.append("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
        self.lines.append(rule)
        for row in rows:
            aligned = [row[0].ljust(widths[0])]
            aligned += [text.rjust(width) for text, width in zip(row[1:], widths[1:])]
            self.lines.append("  ".join(aligned).rstrip())
        self.lines.append(rule)
        self.lines.append("")
        for row in rows:
            for column, text in zip(header[1:], row[1:]):
                value = text.replace(",", "").replace(" %", "")
                self.records.append((name, row[0].strip("`"), column, value))

    def write(self, folder, sources):
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "breakdown.rst"), "w") as handle:
            handle.write(f".. Written by scripts/power_breakdown.py from {sources}\n\n")
            handle.write("\n".join(self.lines).rstrip() + "\n")
        with open(os.path.join(folder, "breakdown.csv"), "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(("table", "row", "column", "value"))
            writer.writerows(self.records)


def literal(unit):
    return unit if unit in TAIL_ORDER else f"``{unit}``"


def ordered(units):
    known = [unit for unit in UNIT_ORDER if unit in units]
    other = sorted(unit for unit in units if unit not in UNIT_ORDER and unit not in TAIL_ORDER)
    tail = [unit for unit in TAIL_ORDER if unit in units]
    return known + other + tail


def plural(count, word):
    return f"{count:,} {word}" + ("" if count == 1 else "s")


def power_table(report, name, labels, columns, matrix, counts=None, **targets):
    cells, row_sums, column_sums = round_table(matrix, **targets)
    header = [""] + (["cells"] if counts else []) + list(columns) + ["total"]
    rows = []
    for index, (label, row, row_sum) in enumerate(zip(labels, cells, row_sums)):
        lead = [f"{counts[index]:,}"] if counts else []
        rows.append([label] + lead + [hundredths(value) for value in row] + [hundredths(row_sum)])
    lead = [f"{sum(counts):,}"] if counts else []
    rows.append(["total"] + lead + [hundredths(value) for value in column_sums]
                + [hundredths(sum(column_sums))])
    report.table(name, header, rows)
    return cells, row_sums


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def check_instances(power, layout):
    physical = {name for name, (cell, _) in power.items() if PHYSICAL_CELL.match(cell)}
    absent = sorted(name for name in power if name not in physical and name not in layout.cells)
    if absent:
        raise InputError(f"{plural(len(absent), 'instance')} of the power table not in the "
                         f"netlist, such as {absent[0]}")
    unlisted = sorted(name for name in layout.cells if name not in power)
    if unlisted:
        raise InputError(f"{plural(len(unlisted), 'instance')} of the netlist not in the power "
                         f"table, such as {unlisted[0]}")
    for name, (master, _) in layout.cells.items():
        if master != power[name][0]:
            raise InputError(f"{name} is a {master} in the netlist and a {power[name][0]} in "
                             f"the power table")
    return physical


def unit_tables(report, power, layout, physical, unit, group):
    by_unit_group = collections.defaultdict(float)
    by_group_part = collections.defaultdict(float)
    cells_by_group = collections.Counter()
    for name, (_, parts) in power.items():
        by_unit_group[unit[name], group[name]] += sum(parts)
        cells_by_group[group[name]] += 1
        for part, value in zip(COMPONENTS, parts):
            by_group_part[group[name], part] += value
    total = sum(sum(parts) for _, parts in power.values())
    if abs(sum(by_unit_group.values()) - total) > 1e-6:
        raise InputError("the units do not add up to the total of the power table")

    units = ordered({name for name, _ in by_unit_group})
    report.title("Power by unit")
    report.text(
        f"The power table lists {len(power):,} instances with {total:.2f} mW in all, and each "
        f"was classified exactly once ({len(layout.cells):,} from the netlist and "
        f"{len(physical):,} fill, decoupling and antenna cells, which the netlist leaves out). "
        f"The table below gives the power of each unit by cell group in mW. The clock tree row "
        f"holds the buffers and inverters of the clock trees and the synthesis clock gates, and "
        f"the OCC multiplexers and gates stay with their unit.")
    group_rounded = round_list([sum(by_unit_group[name, group_name] for name in units)
                                for group_name in GROUPS])
    matrix = [[by_unit_group[name, group_name] for group_name in GROUPS] for name in units]
    cells, sums = power_table(report, "unit_by_group", [literal(name) for name in units], GROUPS,
                              matrix, column_targets=group_rounded)
    clock_column = GROUPS.index("clock network")
    own = {name: sums[index] - cells[index][clock_column] for index, name in enumerate(units)}

    report.title("Power by cell group")
    report.text(
        "The table below splits each cell group into internal, switching and leakage power in "
        "mW. Registers include the internal power of their clock pins.")
    matrix = [[by_group_part[group_name, part] for part in COMPONENTS] for group_name in GROUPS]
    power_table(report, "group_by_component", list(GROUPS), COMPONENTS, matrix,
                counts=[cells_by_group[group_name] for group_name in GROUPS],
                row_targets=group_rounded)
    return units, own, group_rounded[clock_column], total


def clock_tables(report, power, clocks, unit, group, units, own, clock_rounded):
    sink_counts = clocks.sink_units(lambda name: unit.get(name, UNATTRIBUTED))
    shared = collections.defaultdict(float)
    for name, (_, parts) in power.items():
        if group[name] != "clock network":
            continue
        counts = sink_counts.get(name)
        if not counts:
            shared[CLOCK_TREE] += sum(parts)
            continue
        sinks = sum(counts.values())
        for sink_unit, count in counts.items():
            shared[sink_unit] += sum(parts) * count / sinks

    report.title("Clock network by unit")
    report.text(
        "The table below gives each clock network cell to the units whose registers and macros "
        "it clocks, in proportion to the number of clock pins below it, so that a trunk is "
        "shared among its domain. The own cells are those of the first table without the clock "
        "network. Figures are in mW.")
    names = ordered({name for name in units if name != CLOCK_TREE} | set(shared))
    shares = round_list([shared.get(name, 0.0) for name in names], clock_rounded)
    rows = []
    for name, share in zip(names, shares):
        rows.append([literal(name), hundredths(own.get(name, 0)), hundredths(share),
                     hundredths(own.get(name, 0) + share)])
    own_total = sum(own.get(name, 0) for name in names)
    rows.append(["total", hundredths(own_total), hundredths(sum(shares)),
                 hundredths(own_total + sum(shares))])
    report.table("unit_with_clock", ["", "own cells", "clock network", "total"], rows)

    domain_power = collections.defaultdict(float)
    domain_cells = collections.Counter()
    for name, (_, parts) in power.items():
        if group[name] != "clock network":
            continue
        outputs = clocks.netlist.output_nets(name)
        root = clocks.root(outputs[0])[0] if name in clocks.cells and outputs else "no clock pin"
        domain_power[root] += sum(parts)
        domain_cells[root] += 1
    report.text(
        "The clock network splits into the domains below by the functional clock that reaches "
        "each cell, so the OCC multiplexers count to their functional clock.")
    domains = sorted(domain_power)
    rounded = round_list([domain_power[name] for name in domains], clock_rounded)
    rows = [[f"``{name}``", f"{domain_cells[name]:,}", hundredths(value)]
            for name, value in zip(domains, rounded)]
    rows.append(["total", f"{sum(domain_cells.values()):,}", hundredths(sum(rounded))])
    report.table("clock_domain", ["domain", "cells", "mW"], rows)


def gating_of(synthesized, path):
    clocks = ClockNetwork(synthesized)
    category = {}
    for name, (master, pins) in synthesized.cells.items():
        if not REGISTER_CELL.match(master):
            continue
        if not pins.get("CLK") or pins["CLK"][0] is None:
            raise InputError(f"{path}: register {name} has no clock")
        match = REGISTER_TYPE.search(name)
        if not match:
            raise InputError(f"{path}: register {name} carries no register type in its name")
        if clocks.root(pins["CLK"][0])[1]:
            category[name] = "behind a gate"
        elif match.group(1) in ENABLE_TYPES:
            category[name] = "enable multiplexer"
        else:
            category[name] = "always clocked"
    gates = sum(1 for master, _ in synthesized.cells.values() if TEST_GATE_CELL.match(master))
    return category, gates


def full_rate_clocks(activity, layout, clocks, registers, unit):
    rates = activity
    full_rate = collections.Counter()
    missing = []
    for name in registers:
        root = clocks.root(layout.cells[name][1]["CLK"][0])[0]
        pin_rate = rates.get(f"{name}.CLK")
        root_rate = rates.get(root)
        if pin_rate is None or not root_rate:
            missing.append(name)
        elif pin_rate >= FULL_RATE * root_rate:
            full_rate[SPARE if is_spare(name) else unit[name]] += 1
    if missing:
        raise InputError(f"{plural(len(missing), 'register clock pin')} without activity, "
                         f"such as {missing[0]}.CLK")
    return full_rate


def register_tables(report, power, layout, clocks, unit, category, gates, activity):
    registers = [name for name, (master, _) in layout.cells.items() if REGISTER_CELL.match(master)]
    spares = [name for name in registers if is_spare(name)]
    unknown = [name for name in registers if not is_spare(name) and name not in category]
    if unknown or len(category) != len(registers) - len(spares):
        raise InputError(f"the registers of the layout and of the synthesized netlist differ, "
                         f"{plural(len(unknown), 'layout register')} not synthesized")
    full_rate = full_rate_clocks(activity, layout, clocks, registers, unit) if activity else None

    bits = collections.defaultdict(collections.Counter)
    for name, kind in category.items():
        bits[unit_by_name(name)][kind] += 1
    report.title("Register bits by clock gating")
    text = (f"The synthesized netlist holds {len(category):,} register bits and {gates} clock "
            f"gates, with {sum(counts[KINDS[0]] for counts in bits.values()):,} bits behind "
            f"them. The table below counts the bits of each unit behind a gate, with an enable "
            f"multiplexer (an enable but no gate) and always clocked (no enable).")
    if full_rate is not None:
        text += (f" The last column counts the registers of the layout whose clock pin toggles "
                 f"at {FULL_RATE:.0%} or more of the rate of its functional clock in the "
                 f"workload.")
    report.text(text)
    names = ordered(set(bits) | ({name for name in full_rate if name != SPARE} if full_rate else set()))
    header = ["unit"] + list(KINDS) + ["total"] + (["clock at full rate"] if full_rate else [])
    rows = []
    for name in names:
        row = [literal(name)] + [f"{bits[name][kind]:,}" for kind in KINDS]
        row.append(f"{sum(bits[name].values()):,}")
        if full_rate is not None:
            row.append(f"{full_rate[name]:,}")
        rows.append(row)
    totals = [sum(bits[name][kind] for name in names) for kind in KINDS]
    row = ["total"] + [f"{value:,}" for value in totals] + [f"{sum(totals):,}"]
    if full_rate is not None:
        row.append(f"{sum(full_rate[name] for name in names):,}")
    rows.append(row)
    report.table("register_bits", header, rows)

    kinds = list(KINDS) + (["spare flops"] if spares else [])
    parts = {kind: [0.0, 0.0, 0.0] for kind in kinds}
    counts = collections.Counter()
    for name in registers:
        kind = category.get(name, "spare flops")
        counts[kind] += 1
        for index, value in enumerate(power[name][1]):
            parts[kind][index] += value
    used = sum(1 for name in spares if unit[name] != SPARE)
    text = (f"The registers of the layout draw the power below by clock gating, in mW, with "
            f"the mean of one register in µW. The {len(spares)} spare flops are not in the "
            f"synthesized netlist")
    text += f", and {used} of them are used by the metal-only change." if used else "."
    if full_rate is not None:
        text += f" Of the spare flops, {full_rate[SPARE]} are clocked at full rate."
    report.text(text)
    cells, row_sums, column_sums = round_table([parts[kind] for kind in kinds])
    rows = []
    for kind, row, row_sum in zip(kinds, cells, row_sums):
        mean = sum(parts[kind]) * 1e3 / counts[kind]
        rows.append([kind, f"{counts[kind]:,}"] + [hundredths(value) for value in row]
                    + [hundredths(row_sum), f"{mean:.2f}"])
    rows.append(["total", f"{sum(counts.values()):,}"]
                + [hundredths(value) for value in column_sums]
                + [hundredths(sum(column_sums)), ""])
    report.table("register_power", ["registers", "count"] + list(COMPONENTS)
                 + ["total", "µW each"], rows)


def attribution_table(report, power, rule):
    rule_power = collections.defaultdict(float)
    rule_cells = collections.Counter()
    for name, (_, parts) in power.items():
        rule_power[rule[name]] += sum(parts)
        rule_cells[rule[name]] += 1
    rules = [name for name in RULES if rule_cells[name]]
    if set(rule_cells) - set(rules):
        raise InputError(f"rules without a row: {', '.join(sorted(set(rule_cells) - set(rules)))}")
    report.title("Attribution")
    report.text(
        "Registers, macros and the OCC cells take their unit from their RTL name. Every other "
        "cell takes the unit that most of its loads belong to, counting a register, macro or "
        "clock gate by its own unit and a cell by the unit it was given. A cell whose loads "
        "reach no unit, or reach several units equally (a bus to all four tables), takes the "
        "unit of most of its drivers, and a cell that joins only ports belongs to the top "
        "level. A split decision had loads or drivers in more than one unit. Unused spare "
        "cells form their own unit. The table below counts the cells and their power in mW by "
        "the rule that placed them.")
    rounded = round_list([rule_power[name] for name in rules])
    rows = [[name, f"{rule_cells[name]:,}", hundredths(value)] for name, value in zip(rules, rounded)]
    rows.append(["total", f"{sum(rule_cells.values()):,}", hundredths(sum(rounded))])
    report.table("attribution", ["rule", "cells", "mW"], rows)
    if rule_cells["none"]:
        examples = sorted(name for name in power if rule[name] == "none")[:5]
        report.text(f"The cells left unattributed include {', '.join(examples)}.")
    return rule_cells["none"]


def sram_tables(report, accesses):
    (start, end, cycles), phases, macros = accesses
    report.title("SRAM accesses")
    both = max(values[7] for _, values in macros)
    text = (f"The workload simulation counted {cycles:,} macro clock cycles from the end of the "
            f"core reset at {start:,.0f} ns to the end of the run at {end:,.0f} ns. ")
    text += ("No cycle had a pulse and an update together. " if both == 0 else
             f"In {plural(both, 'cycle')} a pulse and an update ran together, counted as pulse. ")
    text += "The table below gives the cycles of each phase and their share of the window."
    report.text(text)
    shares = round_list([100.0 * value / sum(phases) for value in phases], 10000)
    rows = [[phase, f"{value:,}", f"{hundredths(share)} %"]
            for phase, value, share in zip(("pulse", "update", "idle"), phases, shares)]
    rows.append(["total", f"{sum(phases):,}", f"{hundredths(sum(shares))} %"])
    report.table("sram_phases", ["phase", "cycles", "share"], rows)
    report.text("The reads and writes of each macro in each phase are listed below.")
    header = ["macro", "pulse reads", "pulse writes", "update reads", "update writes",
              "idle reads", "idle writes"]
    rows = [[f"``{name}``"] + [f"{value:,}" for value in values[:6]] for name, values in macros]
    rows.append(["total"] + [f"{sum(values[index] for _, values in macros):,}"
                             for index in range(6)])
    report.table("sram_accesses", header, rows)


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def breakdown(arguments):
    started = time.monotonic()
    power = read_power_table(arguments.instances)
    layout = Netlist(arguments.netlist)
    physical = check_instances(power, layout)
    synthesized = Netlist(arguments.synth)
    activity = read_activity(arguments.activity) if arguments.activity else None
    accesses = read_accesses(arguments.accesses) if arguments.accesses else None

    # one unit and one group for every instance
    clocks = ClockNetwork(layout)
    unit, rule = attribute(layout, clocks)
    for name in physical:
        unit[name], rule[name] = PHYSICAL, "physical cell"
    if set(unit) != set(power):
        raise InputError(f"{plural(len(set(power) - set(unit)), 'instance')} not classified, "
                         f"{len(set(unit) - set(power))} classified but not in the power table")
    group = {name: group_of(cell, name, clocks) for name, (cell, _) in power.items()}

    report = Report()
    units, own, clock_rounded, total = unit_tables(report, power, layout, physical, unit, group)
    clock_tables(report, power, clocks, unit, group, units, own, clock_rounded)
    category, gates = gating_of(synthesized, arguments.synth)
    register_tables(report, power, layout, clocks, unit, category, gates, activity)
    unattributed = attribution_table(report, power, rule)
    if accesses:
        sram_tables(report, accesses)

    sources = ", ".join(os.path.basename(path) for path in
                        (arguments.instances, arguments.netlist, arguments.synth,
                         arguments.activity, arguments.accesses) if path)
    report.write(arguments.out, sources)
    print(f"power_breakdown: {len(power):,} instances classified once, {total:.2f} mW, "
          f"{unattributed} unattributed, in {time.monotonic() - started:.1f} s, written to "
          f"{os.path.join(arguments.out, 'breakdown.rst')} and breakdown.csv")


def main():
    parser = argparse.ArgumentParser(description="Power of a layout by unit and cell group")
    parser.add_argument("--instances", required=True, help="power table per instance (TSV)")
    parser.add_argument("--netlist", required=True, help="flat Verilog netlist of the layout")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--activity", help="pin activity of the workload (Tcl)")
    parser.add_argument("--accesses", help="output of the SRAM access simulation")
    parser.add_argument("--out", required=True, help="folder for breakdown.rst and breakdown.csv")
    arguments = parser.parse_args()
    try:
        breakdown(arguments)
    except InputError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
