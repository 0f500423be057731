#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# area_breakdown.py
# Layout cell area by unit and cell group
# -----------------------------------------------------------------------------

import argparse
import collections
import csv
import itertools
import os
import re
import sys
import time

from power_breakdown import (
    CLOCK_GATE_CELL, MACRO_CELL, PHYSICAL, PHYSICAL_CELL, REGISTER_CELL, TIE_CELL, UNATTRIBUTED,
    ClockNetwork, InputError, Netlist, Report, attribute, is_spare, literal, ordered, pick, plural,
    round_list, round_table)

# The floorplan's sizing rule, and the synthesized areas it was frozen on (R07)
START_UTILIZATION = 0.54
FROZEN_CELL_AREA = 975438.0

GROUPS = (
    "registers", "clock gates", "adders and multipliers", "multiplexers", "other logic",
    "repair buffers", "scan buffers", "clock tree", "spare cells", "antenna diodes",
    "SRAM macros", "decoupling cells", "fill cells",
)
UNIT_COLUMNS = (
    "registers", "clock gates", "adders and multipliers", "multiplexers", "other logic",
    "repair buffers", "scan buffers",
)
UNIT_HEADERS = ("registers", "gates", "adders", "muxes", "logic", "repair", "scan", "other")
PLACED_GROUPS = tuple(name for name in GROUPS if name not in
                      ("SRAM macros", "decoupling cells", "fill cells"))

DECAP_CELL = re.compile(r"sg13g2_decap_")
FILL_CELL = re.compile(r"sg13g2_fill_")
ANTENNA_CELL = re.compile(r"sg13g2_antenna")
MUX_CELL = re.compile(r"sg13g2_mux[24]_")
SELECT_CELL = re.compile(r"sg13g2_(a22oi|a221oi)_")
TREE_CELL = re.compile(r"sg13g2_(nand|nor|and|or)[2-4]b?_")
TWO_INPUT_CELL = re.compile(r"sg13g2_(nand|nor|and|or)2b?_")

# Instances that the flow adds, by the name each step gives them
REPAIR_KINDS = (
    ("setup", re.compile(r"rebuffer\d+$")),
    ("fanout", re.compile(r"fanout\d+$")),
    ("slew and load", re.compile(r"(load_slew|max_cap|max_length|wire)\d+$")),
    ("hold", re.compile(r"hold\d+$")),
    ("ports", re.compile(r"(input|output)\d+$|port_buffer_\w+$")),
)
SCAN_NAME = re.compile(r"scan_(enable_buffer_\d+_\d+|in_buffer_\d+|out_buffer_\d+|enable_gate)$")
CLOCK_TREE_NAME = re.compile(r"clkbuf_|clkload\d+$")
SYNTHESIS_NAME = re.compile(r"_\d+_$")
REMAP_NAME = re.compile(r"remap\d+$")
CLOCK_GATE_NAME = re.compile(r"clockgate\$_\d+$")

RULES = (
    "master", "name", "name and master", "clock path", "XOR function", "majority function",
    "operand term", "multiplexer function", "multiplexer master", "select tree",
    "no function matched", "tie cell",
)

CUT_SIZE = 3
CUTS_KEPT = 16
VARIABLES = (0xAA, 0xCC, 0xF0)
FULL = 0xFF


# -----------------------------------------------------------------------------
# Library
# -----------------------------------------------------------------------------

def read_lef(paths):
    sizes = {}
    for path in paths:
        master = None
        try:
            handle = open(path)
        except OSError as error:
            raise InputError(f"cannot read the LEF: {error}")
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "SIZE" and master is not None:
                    if len(words) < 4 or words[2] != "BY":
                        raise InputError(f"{path}: SIZE of {master} not understood")
                    sizes[master] = float(words[1]) * float(words[3])
                elif words[0] == "END" and words[1:] == [master]:
                    master = None
    if not sizes:
        raise InputError("the LEF files hold no cell size")
    return sizes


LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)")
LIBERTY_PIN = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)")
LIBERTY_FUNCTION = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
LIBERTY_TERM = re.compile(r"[A-Za-z_]\w*|[01]|[!*+^() ]")


def read_functions(path):
    functions = {}
    cell = pin = None
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read the Liberty file: {error}")
    with handle:
        for line in handle:
            match = LIBERTY_CELL.match(line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = LIBERTY_PIN.match(line)
            if match:
                pin = match.group(1)
                continue
            match = LIBERTY_FUNCTION.match(line)
            if match and cell and pin:
                functions.setdefault(cell, {})[pin] = compile_function(match.group(1), cell)
    if not functions:
        raise InputError(f"{path} gives no cell function")
    return functions


# A Liberty function as Python over 8-bit truth tables: ! binds first, then
# ^, then * (or a space), then +
def compile_function(text, cell):
    terms = [term for term in LIBERTY_TERM.findall(text) if term != " "]
    if "".join(terms) != text.replace(" ", ""):
        raise InputError(f"function of {cell} not understood: {text}")
    position = 0
    names = set()

    def peek():
        return terms[position] if position < len(terms) else None

    def take():
        nonlocal position
        position += 1
        return terms[position - 1]

    def either():
        code = product()
        while peek() == "+":
            take()
            code = f"({code} | {product()})"
        return code

    def product():
        code = exclusive()
        while peek() is not None and peek() not in "+)":
            if peek() == "*":
                take()
            code = f"({code} & {exclusive()})"
        return code

    def exclusive():
        code = unary()
        while peek() == "^":
            take()
            code = f"({code} ^ {unary()})"
        return code

    def unary():
        term = take() if peek() is not None else None
        if term == "!":
            return f"({FULL} ^ {unary()})"
        if term == "(":
            code = either()
            if take() != ")":
                raise InputError(f"function of {cell} not understood: {text}")
            return code
        if term in ("0", "1"):
            return "0" if term == "0" else str(FULL)
        if term is None or not re.fullmatch(r"[A-Za-z_]\w*", term):
            raise InputError(f"function of {cell} not understood: {text}")
        names.add(term)
        return f"v[{term!r}]"

    code = either()
    if position != len(terms):
        raise InputError(f"function of {cell} not understood: {text}")
    return sorted(names), eval(f"lambda v: {code}")


# -----------------------------------------------------------------------------
# Placed instances
# -----------------------------------------------------------------------------

def read_def(path):
    units = None
    die = None
    rows = []
    components = {}
    declared = None
    ended = False
    entry = ""
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read the DEF: {error}")
    with handle:
        section = None
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section == "COMPONENTS":
                if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                    if entry.strip():
                        raise InputError(f"{path}: component entry without ';' at the end")
                    section, ended = None, True
                    continue
                entry += " " + line.strip()
                if not entry.rstrip().endswith(";"):
                    continue
                fields = entry.split()
                entry = ""
                if fields[0] != "-" or len(fields) < 3:
                    raise InputError(f"{path}: component entry not understood: {' '.join(fields[:4])}")
                name, master = fields[1].replace("\\", ""), fields[2]
                if name in components:
                    raise InputError(f"{path}: component {name} is listed twice")
                if not ({"PLACED", "FIXED", "COVER"} & set(fields)):
                    raise InputError(f"{path}: component {name} is not placed")
                components[name] = master
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                values = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(values) != 4:
                    raise InputError(f"{path}: DIEAREA is not a rectangle")
                die = values
            elif words[0] == "ROW":
                # ROW name site x y orient DO nx BY ny STEP sx sy
                if len(words) < 13 or words[6] != "DO" or words[8] != "BY":
                    raise InputError(f"{path}: ROW not understood: {line.strip()}")
                rows.append([float(words[index]) for index in (3, 4, 7, 9, 11, 12)] + [words[2]])
            elif words[0] == "COMPONENTS":
                if declared is not None:
                    raise InputError(f"{path}: a second COMPONENTS section")
                declared = int(words[1])
                section = "COMPONENTS"
            elif words[0] in ("NETS", "SPECIALNETS") and declared is not None:
                break
    if declared is None:
        raise InputError(f"{path} has no COMPONENTS section")
    if not ended:
        raise InputError(f"{path}: COMPONENTS section without END COMPONENTS")
    if len(components) != declared:
        raise InputError(f"{path}: COMPONENTS declares {declared:,} and lists {len(components):,}")
    if units is None or die is None or not rows:
        raise InputError(f"{path} lacks UNITS, DIEAREA or ROW statements")
    die = [value / units for value in die]
    return units, die, rows, components


def core_of(rows, units):
    sites = {row[6] for row in rows}
    if len(sites) != 1:
        raise InputError(f"rows of several sites: {', '.join(sorted(sites))}")
    heights = sorted({row[1] for row in rows})
    height = (heights[1] - heights[0]) / units if len(heights) > 1 else None
    if height is None:
        raise InputError("a single row gives no row height")
    left = min(row[0] for row in rows) / units
    right = max(row[0] + row[2] * row[4] for row in rows) / units
    bottom = heights[0] / units
    top = heights[-1] / units + height
    return left, bottom, right, top


# -----------------------------------------------------------------------------
# Functions of small cones
# -----------------------------------------------------------------------------

def table_sets():
    x = VARIABLES
    xor = {x[0] ^ x[1], FULL ^ x[0] ^ x[1], x[0] ^ x[1] ^ x[2], FULL ^ x[0] ^ x[1] ^ x[2]}
    majority = set()
    mux = set()
    for a, b, c, out in itertools.product((0, FULL), repeat=4):
        p, q, r = x[0] ^ a, x[1] ^ b, x[2] ^ c
        majority.add(((p & q) | (p & r) | (q & r)) ^ out)
    for select, first, second in itertools.permutations(x):
        for a, b, out in itertools.product((0, FULL), repeat=3):
            mux.add((((FULL ^ select) & (first ^ a)) | (select & (second ^ b))) ^ out)
    return xor, majority, mux


class Cones:

    def __init__(self, netlist, functions, exclude):
        self.netlist = netlist
        self.node = {}
        for name, (master, pins) in netlist.cells.items():
            if name in exclude or master not in functions:
                continue
            outputs = [(pin, nets) for pin, nets in pins.items() if pin in functions[master]]
            if len(outputs) != 1 or len(outputs[0][1]) != 1 or outputs[0][1][0] is None:
                continue
            pin, (net,) = outputs[0]
            inputs, evaluate = functions[master][pin]
            nets = []
            for input_pin in inputs:
                connected = pins.get(input_pin)
                if not connected or connected[0] is None:
                    break
                nets.append(connected[0])
            else:
                self.node[net] = (name, inputs, nets, evaluate)
        self.cuts = {}

    def order(self):
        done = set()
        result = []
        for start in self.node:
            if start in done:
                continue
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if net in done:
                    continue
                if expanded:
                    done.add(net)
                    result.append(net)
                    continue
                stack.append((net, True))
                for source in self.node[net][2]:
                    if source in self.node and source not in done:
                        stack.append((source, False))
        return result

    def enumerate(self):
        for net in self.order():
            merged = [frozenset()]
            for source in self.node[net][2]:
                options = self.cuts.get(source, [frozenset((source,))])
                joined = {cut | other for cut in merged for other in options
                          if len(cut | other) <= CUT_SIZE}
                merged = sorted(joined, key=lambda cut: (len(cut), sorted(cut)))[:CUTS_KEPT]
                if not merged:
                    break
            self.cuts[net] = [frozenset((net,))] + [cut for cut in merged if cut != {net}]

    def evaluate(self, net, cut):
        leaves = sorted(cut)
        values = {leaf: VARIABLES[index] for index, leaf in enumerate(leaves)}
        cone = []

        def value(of):
            if of in values:
                return values[of]
            name, inputs, sources, function = self.node[of]
            result = function({pin: value(source) for pin, source in zip(inputs, sources)})
            values[of] = result
            cone.append(name)
            return result

        return value(net), cone


# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

def classify(layout, components, clocks, functions):
    group = {}
    rule = {}
    repair_kind = {}

    for name, master in components.items():
        if DECAP_CELL.match(master):
            group[name], rule[name] = "decoupling cells", "master"
        elif FILL_CELL.match(master):
            group[name], rule[name] = "fill cells", "master"
        elif ANTENNA_CELL.match(master):
            group[name], rule[name] = "antenna diodes", "master"
        elif MACRO_CELL.match(master):
            group[name], rule[name] = "SRAM macros", "master"
        elif is_spare(name):
            group[name], rule[name] = "spare cells", "name"
        elif REGISTER_CELL.match(master):
            group[name], rule[name] = "registers", "master"
        elif CLOCK_GATE_CELL.match(master):
            group[name], rule[name] = "clock gates", "master"
        elif CLOCK_TREE_NAME.match(name):
            group[name], rule[name] = "clock tree", "name"
        elif name in clocks.cells:
            group[name], rule[name] = "clock tree", "clock path"
        elif SCAN_NAME.match(name):
            group[name], rule[name] = "scan buffers", "name"
        elif TIE_CELL.match(master):
            group[name], rule[name] = "other logic", "tie cell"
        else:
            for kind, pattern in REPAIR_KINDS:
                if pattern.match(name):
                    group[name], rule[name] = "repair buffers", "name and master"
                    repair_kind[name] = kind
                    if not re.match(r"sg13g2_(buf|inv|dlygate)", master):
                        raise InputError(f"{name} is named as a repair buffer and is a {master}")
                    break

    # The mapper's own names are flat, so the rest of the logic is sorted by
    # the functions that its small cones compute.
    logic = [name for name in components if name not in group]
    unknown = [name for name in logic if not (SYNTHESIS_NAME.search(name) or REMAP_NAME.match(name))
               or components[name] not in functions]
    if unknown:
        raise InputError(f"{plural(len(unknown), 'cell')} that no rule places, such as {unknown[0]} "
                         f"({components[unknown[0]]})")
    logic_set = set(logic)
    cones = Cones(layout, functions, exclude={name for name in components if name not in logic_set
                                              and group.get(name) != "repair buffers"})
    cones.enumerate()
    xor, majority, mux = table_sets()

    arithmetic = {}
    selects = {}
    for net, (name, _, _, _) in cones.node.items():
        for cut in cones.cuts.get(net, ())[1:]:
            if len(cut) < 2:
                continue
            table, cone = cones.evaluate(net, cut)
            label = None
            if table in xor:
                label = "XOR function"
            elif len(cut) == 3 and table in majority:
                label = "majority function"
            if label:
                for member in cone:
                    arithmetic.setdefault(member, label)
            elif len(cut) == 3 and table in mux:
                for member in cone:
                    selects.setdefault(member, "multiplexer function")

    def loads_of(name):
        return [load for net in layout.output_nets(name) for load, _ in layout.loads.get(net, ())]

    # AND and OR terms that feed only adders: partial products, generate terms
    for name in logic:
        if name in arithmetic or not TWO_INPUT_CELL.match(components[name]):
            continue
        loads = loads_of(name)
        if loads and all(load in arithmetic for load in loads):
            arithmetic[name] = "operand term"

    for name in logic:
        if name in arithmetic:
            group[name], rule[name] = "adders and multipliers", arithmetic[name]
        elif MUX_CELL.match(components[name]) or SELECT_CELL.match(components[name]):
            group[name], rule[name] = "multiplexers", "multiplexer master"
        elif name in selects:
            group[name], rule[name] = "multiplexers", selects[name]

    # the NAND and NOR trees that join the terms of a wide select
    changed = True
    while changed:
        changed = False
        for name in logic:
            if name in group or not TREE_CELL.match(components[name]):
                continue
            sources = [layout.driver[net][0] for net in layout.input_nets(name)]
            if sources and all(source is not None and group.get(source) == "multiplexers"
                               for source in sources):
                group[name], rule[name] = "multiplexers", "select tree"
                changed = True

    for name in logic:
        if name not in group:
            group[name], rule[name] = "other logic", "no function matched"
    return group, rule, repair_kind


# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------

def units_of(layout, clocks, components):
    unit, _ = attribute(layout, clocks)
    sink_counts = clocks.sink_units(lambda name: unit.get(name, UNATTRIBUTED))
    for name in clocks.cells:
        if CLOCK_GATE_NAME.match(name) and sink_counts.get(name):
            unit[name] = pick(sink_counts[name])[0]
    for name in components:
        if name not in layout.cells:
            unit[name] = PHYSICAL
    stray = sorted(name for name in unit if unit[name] == UNATTRIBUTED)
    if stray:
        raise InputError(f"{plural(len(stray), 'cell')} without a unit, such as {stray[0]}")
    return unit


def check_instances(components, layout, sizes):
    missing = sorted({master for master in components.values() if master not in sizes})
    if missing:
        raise InputError(f"no LEF size for {', '.join(missing[:5])}")
    absent = sorted(name for name in layout.cells if name not in components)
    if absent:
        raise InputError(f"{plural(len(absent), 'netlist instance')} not placed in the DEF, "
                         f"such as {absent[0]}")
    for name, (master, _) in layout.cells.items():
        if components[name] != master:
            raise InputError(f"{name} is a {master} in the netlist and a {components[name]} in the DEF")
    extra = sorted(name for name in components if name not in layout.cells
                   and not PHYSICAL_CELL.match(components[name]))
    if extra:
        raise InputError(f"{plural(len(extra), 'DEF component')} with signal pins missing from "
                         f"the netlist, such as {extra[0]} ({components[extra[0]]})")


def synthesized_area(path, sizes):
    netlist = Netlist(path)
    missing = sorted({master for master, _ in netlist.cells.values() if master not in sizes})
    if missing:
        raise InputError(f"{path}: no LEF size for {', '.join(missing[:5])}")
    cells = sum(sizes[master] for master, _ in netlist.cells.values() if not MACRO_CELL.match(master))
    registers = sum(1 for master, _ in netlist.cells.values() if REGISTER_CELL.match(master))
    return cells, registers, len(netlist.cells)


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def integers(values, total=None):
    return round_list([value / 100.0 for value in values],
                      None if total is None else round(total))


def area(value):
    return f"{value:,}"


def percent(value, digits=2):
    return f"{100.0 * value:.{digits}f} %"


def tables(report, components, sizes, unit, group, rule, repair_kind, die, core, synthesized):
    cell_area = {name: sizes[master] for name, master in components.items()}
    total = sum(cell_area.values())
    by_group = collections.defaultdict(float)
    cells_by_group = collections.Counter()
    by_unit_group = collections.defaultdict(float)
    for name, value in cell_area.items():
        by_group[group[name]] += value
        cells_by_group[group[name]] += 1
        by_unit_group[unit[name], group[name]] += value
    if abs(sum(by_group.values()) - total) > 1e-3 or abs(sum(by_unit_group.values()) - total) > 1e-3:
        raise InputError("the groups or units do not add up to the total cell area")

    die_area = (die[2] - die[0]) * (die[3] - die[1])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = by_group["SRAM macros"]
    placed_area = sum(by_group[name] for name in PLACED_GROUPS)
    decap_area = by_group["decoupling cells"]
    fill_area = by_group["fill cells"]
    synthesized_cells, synthesized_registers, synthesized_count = synthesized

    # outline
    report.title("Outline and utilization")
    report.text(
        f"The die is {die[2] - die[0]:,.2f} µm by {die[3] - die[1]:,.2f} µm and the core, the "
        f"extent of the rows, {core[2] - core[0]:,.2f} µm by {core[3] - core[1]:,.2f} µm. The "
        f"outline was sized for {START_UTILIZATION:.0%} utilization of the synthesized cells and "
        f"the macros, and the frozen core is {FROZEN_CELL_AREA + macro_area:,.0f} µm² / "
        f"{START_UTILIZATION:.2f} = {(FROZEN_CELL_AREA + macro_area) / START_UTILIZATION:,.0f} µm² "
        f"at the areas of the freeze. The table below sets the areas of the layout against the "
        f"core. Placed cells are every standard cell but the decoupling and fill cells.")
    free_area = core_area - macro_area
    rows = [
        ["die", area(round(die_area)), percent(die_area / core_area)],
        ["core", area(round(core_area)), percent(1.0)],
        ["SRAM macros", area(round(macro_area)), percent(macro_area / core_area)],
        ["core outside the macros", area(round(free_area)), percent(free_area / core_area)],
        [f"synthesized cells ({synthesized_count - 8:,})", area(round(synthesized_cells)),
         percent(synthesized_cells / core_area)],
        ["synthesized cells and macros", area(round(synthesized_cells + macro_area)),
         percent((synthesized_cells + macro_area) / core_area)],
        ["placed cells", area(round(placed_area)), percent(placed_area / core_area)],
        ["placed cells and macros", area(round(placed_area + macro_area)),
         percent((placed_area + macro_area) / core_area)],
        ["decoupling cells", area(round(decap_area)), percent(decap_area / core_area)],
        ["fill cells", area(round(fill_area)), percent(fill_area / core_area)],
        ["every instance", area(round(total)), percent(total / core_area)],
    ]
    report.table("outline", ["", "µm²", "of the core"], rows)
    report.text(
        f"The placed cells take {percent(placed_area / free_area)} of the core outside the macros, "
        f"and {percent(placed_area / synthesized_cells - 1.0, 1)} more than synthesis gave, "
        f"through scan, repair, the clock trees and the spare cells.")

    # groups
    report.title("Area by cell group")
    report.text(
        f"The layout holds {len(components):,} instances with {total:,.0f} µm² in all. The table "
        f"below gives the cells and area of each group, with its share of the placed cells and "
        f"of the core.")
    rounded = integers([by_group[name] for name in GROUPS])
    placed_rounded = sum(value for name, value in zip(GROUPS, rounded) if name in PLACED_GROUPS)
    rows = []
    for name, value in zip(GROUPS, rounded):
        share = percent(by_group[name] / placed_area) if name in PLACED_GROUPS else ""
        rows.append([name, f"{cells_by_group[name]:,}", area(value), share,
                     percent(by_group[name] / core_area)])
    rows.append(["placed cells", f"{sum(cells_by_group[name] for name in PLACED_GROUPS):,}",
                 area(placed_rounded), percent(1.0), percent(placed_area / core_area)])
    rows.append(["total", f"{len(components):,}", area(sum(rounded)), "",
                 percent(total / core_area)])
    report.table("group", ["group", "cells", "µm²", "of placed", "of the core"], rows)

    kinds = [kind for kind, _ in REPAIR_KINDS]
    kind_area = collections.defaultdict(float)
    kind_cells = collections.Counter()
    for name, kind in repair_kind.items():
        kind_area[kind] += cell_area[name]
        kind_cells[kind] += 1
    report.text("The repair buffers split as below by the repair that added them, known by the "
                "name each repair gives its cells.")
    rounded = integers([kind_area[kind] for kind in kinds])
    rows = [[kind, f"{kind_cells[kind]:,}", area(value)] for kind, value in zip(kinds, rounded)]
    rows.append(["total", f"{sum(kind_cells.values()):,}", area(sum(rounded))])
    report.table("repair", ["repair", "cells", "µm²"], rows)

    # units
    units = ordered({unit[name] for name in components})
    report.title("Area by unit")
    report.text(
        "The table below gives the placed cells of each unit by group in µm², with the "
        "register bits of the unit. The columns are the registers, clock gates, adders and "
        "multipliers, multiplexers, other logic, repair buffers and scan buffers, and the other "
        "column holds the clock tree, spare cells and antenna diodes. The SRAM macros stand "
        "apart in the last column.")
    matrix = []
    macro_by_unit = []
    placed_units = [name for name in units
                    if any(by_unit_group[name, column] for column in PLACED_GROUPS)]
    for name in placed_units:
        row = [by_unit_group[name, column] for column in UNIT_COLUMNS]
        row.append(sum(by_unit_group[name, column] for column in PLACED_GROUPS
                       if column not in UNIT_COLUMNS))
        matrix.append([value / 100.0 for value in row])
        macro_by_unit.append(by_unit_group[name, "SRAM macros"])
    cells, row_sums, column_sums = round_table(matrix)
    bits = collections.Counter(unit[name] for name in components
                               if group[name] == "registers")
    rows = []
    for name, row, row_sum, macro in zip(placed_units, cells, row_sums, macro_by_unit):
        rows.append([literal(name), f"{bits[name]:,}"] + [area(value) for value in row]
                    + [area(row_sum), area(round(macro)) if macro else ""])
    rows.append(["total", f"{sum(bits.values()):,}"] + [area(value) for value in column_sums]
                + [area(sum(row_sums)), area(round(macro_area))])
    report.table("unit", ["unit", "bits"] + list(UNIT_HEADERS) + ["placed", "macros"], rows)
    if sum(row_sums) != placed_rounded:
        raise InputError(f"the units add up to {sum(row_sums):,} µm² of placed cells and the groups "
                         f"to {placed_rounded:,}")
    if sum(bits.values()) != synthesized_registers:
        raise InputError(f"{sum(bits.values()):,} register bits in the layout and "
                         f"{synthesized_registers:,} in the synthesized netlist")

    # rules
    report.title("Group rules")
    report.text(
        "The table below counts the cells and the area that each rule placed in its group.")
    rule_area = collections.defaultdict(float)
    rule_cells = collections.Counter()
    for name in components:
        rule_area[group[name], rule[name]] += cell_area[name]
        rule_cells[group[name], rule[name]] += 1
    keys = sorted(rule_cells, key=lambda key: (GROUPS.index(key[0]), RULES.index(key[1])))
    rounded = integers([rule_area[key] for key in keys])
    rows = [[name, label, f"{rule_cells[name, label]:,}", area(value)]
            for (name, label), value in zip(keys, rounded)]
    rows.append(["total", "", f"{len(components):,}", area(sum(rounded))])
    table(report, "rule", ["group", "rule", "cells", "µm²"], rows, text_columns=2)

    report.records.extend(("unit_by_group", name.strip("`"), column, f"{by_unit_group[name, column]:.3f}")
                          for name in units for column in GROUPS if by_unit_group[name, column])
    return total, placed_area, core_area, sum(bits.values())


def table(report, name, header, rows, text_columns):
    cells = [header] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row, head=False):
        return "  ".join(text.ljust(width) if head or column < text_columns else text.rjust(width)
                         for column, (text, width) in enumerate(zip(row, widths))).rstrip()

    report.lines.extend([rule, line(header, True), rule] + [line(row) for row in rows] + [rule, ""])
    for row in rows:
        for column, text in zip(header[text_columns:], row[text_columns:]):
            report.records.append((name, " ".join(row[:text_columns]).strip(), column,
                                   text.replace(",", "")))


def write(report, folder, sources):
    os.makedirs(folder, exist_ok=True)
    banner = f"Written by scripts/area_breakdown.py from {sources}"
    with open(os.path.join(folder, "area.rst"), "w") as handle:
        handle.write(f".. {banner}\n\n")
        handle.write("\n".join(report.lines).rstrip() + "\n")
    with open(os.path.join(folder, "area.csv"), "w", newline="") as handle:
        handle.write(f"# {banner}\n")
        writer = csv.writer(handle)
        writer.writerow(("table", "row", "column", "value"))
        writer.writerows(report.records)


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def breakdown(arguments):
    started = time.monotonic()
    sizes = read_lef(arguments.lef)
    units, die, rows, components = read_def(arguments.def_file)
    core = core_of(rows, units)
    functions = read_functions(arguments.liberty)
    layout = Netlist(arguments.netlist)
    check_instances(components, layout, sizes)
    synthesized = synthesized_area(arguments.synth, sizes)

    clocks = ClockNetwork(layout)
    unit = units_of(layout, clocks, components)
    group, rule, repair_kind = classify(layout, components, clocks, functions)
    if set(group) != set(components) or set(unit) != set(components):
        raise InputError("an instance without a unit or a group")

    report = Report()
    total, placed, core_area, bits = tables(report, components, sizes, unit, group, rule,
                                            repair_kind, die, core, synthesized)
    sources = ", ".join(os.path.basename(path) for path in
                        (arguments.def_file, arguments.netlist, arguments.synth))
    write(report, arguments.out, sources)
    print(f"area_breakdown: {len(components):,} instances placed once in a unit and a group, "
          f"{total:,.0f} µm² in all, {placed:,.0f} µm² of placed cells ({placed / core_area:.2%} of "
          f"the core), {bits:,} register bits, in {time.monotonic() - started:.1f} s, written to "
          f"{os.path.join(arguments.out, 'area.rst')} and area.csv")


def main():
    parser = argparse.ArgumentParser(description="Cell area of a layout by unit and cell group")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--netlist", required=True, help="flat Verilog netlist of the layout")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF")
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty, for the functions")
    parser.add_argument("--out", required=True, help="folder for area.rst and area.csv")
    arguments = parser.parse_args()
    try:
        breakdown(arguments)
    except InputError as error:
        print(f"area_breakdown: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
