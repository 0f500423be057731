#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# sram_power.py
# SRAM power from counted accesses and Liberty energies
# -----------------------------------------------------------------------------

import argparse
import csv
import itertools
import re
import sys

CONTROLS = ("A_MEN", "A_WEN", "A_REN")
STATES = {
    "read": (1, 0, 1),
    "write": (1, 1, 0),
    "read and write": (1, 1, 1),
    "deselected": (0, 0, 0),
}
ACCESS_COLUMNS = ("pulse reads", "pulse writes", "update reads", "update writes",
                  "idle reads", "idle writes")

TOKEN = re.compile(r'[ \t\r]+|/\*.*?\*/|//[^\n]*|\\\n|\n|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+',
                   re.S)
NUMBER = re.compile(r'^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$')
WINDOW = re.compile(r"counted ([\d,]+) macro clock cycles from the end of the core reset at "
                    r"([\d,.]+) ns to the end of the run at ([\d,.]+) ns")


class InputError(Exception):
    pass


# -----------------------------------------------------------------------------
# Liberty groups
# -----------------------------------------------------------------------------

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def find(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or group.name() == name)]


def tokens_of(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise InputError(f"character {text[position]!r} at offset {position} not understood")
        token = match.group(0)
        position = match.end()
        if token.startswith(("/*", "//", "\\")) or not token.strip(" \t\r"):
            continue
        yield token


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_body(tokens, group):
    while True:
        token = next(tokens, None)
        if token is None:
            if group.kind == "file":
                return
            raise InputError(f"group {group.kind}({group.name()}) is not closed")
        if token in ("\n", ";"):
            continue
        if token == "}":
            if group.kind == "file":
                raise InputError("a closing brace without its group")
            return
        name = token
        token = next(tokens, None)
        while token == "\n":
            token = next(tokens, None)
        if token == ":":
            # A simple attribute ends at its semicolon, or at the end of the
            # line, because some generated files leave the semicolon out.
            value = []
            for token in tokens:
                if token in (";", "\n"):
                    break
                value.append(unquote(token))
            group.attributes.setdefault(name, []).append(" ".join(value))
        elif token == "(":
            arguments = []
            for token in tokens:
                if token == ")":
                    break
                if token not in (",", "\n"):
                    arguments.append(unquote(token))
            else:
                raise InputError(f"{name}( is not closed")
            token = next(tokens, None)
            while token == "\n":
                token = next(tokens, None)
            if token == "{":
                child = Group(name, arguments)
                parse_body(tokens, child)
                group.groups.append(child)
            elif token in (";", None):
                group.attributes.setdefault(name, []).append(arguments)
            elif token == "}":
                group.attributes.setdefault(name, []).append(arguments)
                return
            else:
                group.attributes.setdefault(name, []).append(arguments)
                raise InputError(f"{name}(...) followed by {token!r}")
        else:
            raise InputError(f"{name} followed by {token!r}")


def read_liberty(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read the Liberty: {error}")
    root = Group("file", [])
    parse_body(tokens_of(text), root)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise InputError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def attribute(group, name, where):
    values = group.attributes.get(name)
    if not values:
        raise InputError(f"{where} has no {name}")
    return values[-1]


# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------

SCALE = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


def unit_value(text, base, where):
    match = re.fullmatch(r"\s*([\d.]+)\s*([fpnum]?)" + base + r"\s*", text, re.I)
    if match is None:
        raise InputError(f"{where}: unit {text!r} not understood")
    return float(match.group(1)) * SCALE[match.group(2).lower()]


def library_units(library):
    capacitance = attribute(library, "capacitive_load_unit", "the library")
    if not isinstance(capacitance, list) or len(capacitance) != 2:
        raise InputError("capacitive_load_unit not understood")
    farad = unit_value(capacitance[0] + capacitance[1], "f", "capacitive_load_unit")
    volt = unit_value(attribute(library, "voltage_unit", "the library"), "v", "voltage_unit")
    watt = unit_value(attribute(library, "leakage_power_unit", "the library"), "w",
                      "leakage_power_unit")
    return farad * volt * volt, watt


# -----------------------------------------------------------------------------
# When conditions
# -----------------------------------------------------------------------------

def evaluate(expression, values):
    """Value of a Liberty boolean expression for the given pin values."""
    text = re.sub(r"\s+", " ", expression.strip())
    items = re.findall(r"[A-Za-z_][\w\[\]]*|[!'&*|+^()]|\S", text)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "!":
            result = not primary()
        elif token == "(":
            result = alternatives()
            if take() != ")":
                raise InputError(f"when {expression!r}: unbalanced parentheses")
        elif token in values:
            result = values[token]
        elif token in ("0", "1"):
            result = token == "1"
        else:
            raise InputError(f"when {expression!r}: {token!r} is not a pin of {', '.join(values)}")
        while peek() == "'":
            take()
            result = not result
        return result

    def product():
        result = primary()
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", "^", ")")):
            if peek() in ("&", "*"):
                take()
            result = primary() and result
        return result

    def alternatives():
        result = product()
        while peek() in ("|", "+", "^"):
            operator = take()
            other = product()
            result = (result != other) if operator == "^" else (result or other)
        return result

    result = alternatives()
    if position != len(items):
        raise InputError(f"when {expression!r}: {items[position]!r} not understood")
    return result


# -----------------------------------------------------------------------------
# Power values
# -----------------------------------------------------------------------------

def numbers(strings, where):
    values = []
    for text in strings:
        for item in text.replace("\\", " ").split(","):
            item = item.strip()
            if not item:
                continue
            if not NUMBER.match(item):
                raise InputError(f"{where}: value {item!r} is not a number")
            values.append(float(item))
    return values


def templates_of(library):
    templates = {}
    for kind in ("power_lut_template", "lu_table_template"):
        for group in library.find(kind):
            variables = [group.attributes.get(f"variable_{axis}", [None])[-1] for axis in (1, 2, 3)]
            indexes = [numbers(group.attributes[f"index_{axis}"][-1], f"template {group.name()}")
                       if f"index_{axis}" in group.attributes else None for axis in (1, 2, 3)]
            templates[group.name()] = (variables, indexes)
    return templates


def power_value(group, templates, slew, where):
    """Energy of a rise_power group, its table point and the table's spread."""
    values = group.attributes.get("values")
    if not values:
        raise InputError(f"{where}: no values")
    table = numbers(values[-1], where)
    template = group.name()
    if template == "scalar":
        if len(table) != 1:
            raise InputError(f"{where}: a scalar group with {len(table)} values")
        return table[0], "scalar, no slew or load index", (table[0], table[0])
    if template not in templates:
        raise InputError(f"{where}: template {template} is not defined")
    variables, indexes = templates[template][0], list(templates[template][1])
    for axis in (1, 2, 3):
        if f"index_{axis}" in group.attributes:
            indexes[axis - 1] = numbers(group.attributes[f"index_{axis}"][-1], where)
    if indexes[1] is not None or indexes[2] is not None:
        raise InputError(f"{where}: a table over {', '.join(v for v in variables if v)} is not handled")
    if variables[0] != "input_transition_time" or not indexes[0]:
        raise InputError(f"{where}: a table over {variables[0]} is not handled")
    index = indexes[0]
    if len(table) != len(index) or index != sorted(index):
        raise InputError(f"{where}: {len(table)} values on {len(index)} slew points")
    spread = (min(table), max(table))
    if slew is None:
        return spread[1], "table maximum, no slew given", spread
    if len(index) == 1:
        return table[0], f"single point at {index[0]:g} ns", spread
    low = max(0, min(len(index) - 2, sum(1 for point in index if point <= slew) - 1))
    fraction = (slew - index[low]) / (index[low + 1] - index[low])
    value = table[low] + fraction * (table[low + 1] - table[low])
    return value, f"{slew:g} ns input slew, interpolated", spread


def clock_energies(cell, templates, slew):
    pins = [pin for pin in cell.find("pin") if pin.name() == "A_CLK"]
    if len(pins) != 1:
        raise InputError(f"cell {cell.name()} has {len(pins)} pins A_CLK")
    states = {}
    for number, group in enumerate(pins[0].find("internal_power"), start=1):
        where = f"{cell.name()}/A_CLK internal_power {number}"
        if "related_pin" in group.attributes:
            continue
        when = group.attributes.get("when", [None])[-1]
        if when is None:
            raise InputError(f"{where} has no when condition")
        rise = group.find("rise_power")
        fall = group.find("fall_power")
        if len(rise) != 1 or len(fall) > 1:
            raise InputError(f"{where} has {len(rise)} rise_power and {len(fall)} fall_power groups")
        energy, point, spread = power_value(rise[0], templates, slew, where)

        # one falling clock edge in every cycle too
        if fall:
            fall_energy, _, fall_spread = power_value(fall[0], templates, slew, where + " fall")
            energy += fall_energy
            spread = (spread[0] + fall_spread[0], spread[1] + fall_spread[1])
        for combination in itertools.product((0, 1), repeat=3):
            if evaluate(when, dict(zip(CONTROLS, map(bool, combination)))):
                if combination in states:
                    raise InputError(f"{where}: when {when!r} overlaps "
                                     f"when {states[combination][0]!r}")
                states[combination] = (when, energy, point, spread)
    missing = [combination for combination in itertools.product((0, 1), repeat=3)
               if combination not in states]
    if missing:
        names = ", ".join(" & ".join(("" if bit else "!") + pin for bit, pin in zip(combination, CONTROLS))
                          for combination in missing)
        raise InputError(f"{cell.name()}/A_CLK has no internal power for {names}")
    return states


def read_macro(path, cell_name, slew):
    library = read_liberty(path)
    cells = library.find("cell", cell_name)
    if len(cells) != 1:
        raise InputError(f"{path}: {len(cells)} cells {cell_name}")
    joule, watt = library_units(library)
    states = clock_energies(cells[0], templates_of(library), slew)
    leakage = attribute(cells[0], "cell_leakage_power", f"cell {cell_name}")
    leakage = numbers([leakage], f"cell {cell_name} cell_leakage_power")[0]
    return states, joule, leakage * watt


# -----------------------------------------------------------------------------
# Breakdown, window and period
# -----------------------------------------------------------------------------

def read_breakdown(path):
    table = {}
    try:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle):
                table[(row["table"], row["row"], row["column"])] = row["value"]
    except (OSError, KeyError) as error:
        raise InputError(f"cannot read the breakdown {path}: {error}")

    def value(key):
        if key not in table or table[key] == "":
            raise InputError(f"{path} has no {','.join(key)}")
        return float(table[key])

    macros = list(dict.fromkeys(row for kind, row, _ in table
                                if kind == "sram_accesses" and row != "total"))
    if len(macros) != 8:
        raise InputError(f"{path}: {len(macros)} macros in sram_accesses")
    accesses = {}
    for macro in macros:
        counts = [int(value(("sram_accesses", macro, column))) for column in ACCESS_COLUMNS]
        accesses[macro] = {"reads": counts[0] + counts[2] + counts[4],
                           "writes": counts[1] + counts[3] + counts[5],
                           "update reads": counts[2],
                           "check": value(("unit_by_group", macro, "macros"))}
    cycles = int(value(("sram_phases", "total", "cycles")))
    check_total = value(("group_by_component", "macros", "total"))
    workload = value(("group_by_component", "total", "total"))
    cells = int(value(("group_by_component", "macros", "cells")))
    if cells != 8:
        raise InputError(f"{path}: {cells} macros in the power table")
    return accesses, cycles, check_total, workload


def read_window(path):
    try:
        with open(path) as handle:
            text = re.sub(r"\s+", " ", handle.read())
    except OSError as error:
        raise InputError(f"cannot read the breakdown record: {error}")
    match = WINDOW.search(text)
    if match is None:
        raise InputError(f"{path} states no SRAM window")
    cycles, start, end = (float(group.replace(",", "")) for group in match.groups())
    return int(cycles), start, end


def read_period(path):
    try:
        with open(path, newline="") as handle:
            rows = [row for row in csv.DictReader(handle) if row.get("figure") == "period_ns"]
    except OSError as error:
        raise InputError(f"cannot read the sign-off record: {error}")
    if len(rows) != 1:
        raise InputError(f"{path}: {len(rows)} rows of period_ns")
    return float(rows[0]["value"])


# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

def counted_power(counts, states, duration_s, joule):
    read = states[STATES["read"]][1] * joule
    write = states[STATES["write"]][1] * joule
    deselected = states[STATES["deselected"]][1] * joule
    idle_cycles = counts["cycles"] - counts["reads"] - counts["writes"]
    energy = counts["reads"] * read + counts["writes"] * write + idle_cycles * deselected
    return energy, energy / duration_s


# The check weighs every when condition of A_CLK by the product of the static
# probabilities of the three controls, taken here as their share of the cycles.
def check_clock_share(counts, states, period_s, joule):
    cycles = counts["cycles"]
    enable = (counts["reads"] + counts["writes"]) / cycles
    probability = {"A_MEN": enable, "A_WEN": counts["writes"] / cycles,
                   "A_REN": counts["reads"] / cycles}
    energy = 0.0
    for combination, (_, state_energy, _, _) in states.items():
        weight = 1.0
        for bit, pin in zip(combination, CONTROLS):
            weight *= probability[pin] if bit else 1.0 - probability[pin]
        energy += weight * state_energy * joule
    return energy / period_s


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                       for column, (cell, width) in enumerate(zip(line, widths)))
             for line in [header] + rows]
    rule = "  ".join("-" * width for width in widths)
    return "\n".join([lines[0], rule] + lines[1:]) + "\n"


def main():
    parser = argparse.ArgumentParser(description="SRAM power from counted accesses and Liberty energies")
    parser.add_argument("--liberty", required=True, help="typical Liberty of the macro")
    parser.add_argument("--cell", default="RM_IHPSG13_1P_512x64_c2_bm_bist")
    parser.add_argument("--breakdown", required=True, help="breakdown CSV of the layout")
    parser.add_argument("--record", required=True, help="breakdown record, for the SRAM window")
    parser.add_argument("--signoff", required=True, help="sign-off record CSV, for period_ns")
    parser.add_argument("--clock-slew", type=float, help="A_CLK slew in ns, for tabled energies")
    parser.add_argument("--remove-record-reads", type=int, action="append", default=[],
                        help="record reads to take away, spread over the records")
    parser.add_argument("--csv", help="figures to write")
    arguments = parser.parse_args()

    try:
        states, joule, leakage_w = read_macro(arguments.liberty, arguments.cell, arguments.clock_slew)
        accesses, cycles, check_total, workload = read_breakdown(arguments.breakdown)
        window_cycles, start_ns, end_ns = read_window(arguments.record)
        period_ns = read_period(arguments.signoff)
    except InputError as error:
        print(f"sram_power: {error}", file=sys.stderr)
        return 1

    if window_cycles != cycles:
        print(f"sram_power: the record counts {window_cycles} cycles, the CSV {cycles}", file=sys.stderr)
        return 1
    expected = (end_ns - start_ns) / period_ns
    if abs(cycles - expected) > 0.001 * expected:
        print(f"sram_power: {cycles} cycles in {end_ns - start_ns:.0f} ns at {period_ns} ns",
              file=sys.stderr)
        return 1

    # The check averages over the whole run, reset included
    duration_s = end_ns * 1e-9
    period_s = period_ns * 1e-9
    out = []
    figures = []

    # energies
    out.append(f"SRAM power of {arguments.cell}\n")
    out.append(f"Liberty  {arguments.liberty}\n")
    out.append(f"window   0 to {end_ns:,.0f} ns, {cycles:,} macro clock cycles counted from "
               f"{start_ns:,.0f} ns at {period_ns} ns\n\n")
    rows = []
    for state, combination in STATES.items():
        when, energy, point, spread = states[combination]
        rows.append([state, f'"{when}"', f"{energy * joule * 1e12:.4f}", point,
                     f"{spread[0] * joule * 1e12:.4f} to {spread[1] * joule * 1e12:.4f}"])
    out.append(table(["A_CLK cycle", "when", "pJ", "point", "spread, pJ"], rows))
    out.append(f"leakage  cell_leakage_power {leakage_w * 1e9:.3f} nW\n\n")

    # per macro
    rows = []
    totals = [0.0] * 5
    reconstructed = 0.0
    for macro, counts in accesses.items():
        counts["cycles"] = cycles
        energy, power = counted_power(counts, states, duration_s, joule)
        share = check_clock_share(counts, states, period_s, joule)
        counts["share"] = share
        reconstructed += share
        total = power + leakage_w
        for index, value in enumerate((energy, power, leakage_w, total, counts["check"] * 1e-3)):
            totals[index] += value
        rows.append([macro, f"{counts['reads']:,}", f"{counts['writes']:,}",
                     f"{cycles - counts['reads'] - counts['writes']:,}", f"{energy * 1e6:.3f}",
                     f"{power * 1e3:.3f}", f"{leakage_w * 1e6:.3f}", f"{total * 1e3:.3f}",
                     f"{counts['check']:.2f}", f"{share * 1e3:.3f}"])
        figures += [(macro, "reads", counts["reads"]), (macro, "writes", counts["writes"]),
                    (macro, "energy_uj", f"{energy * 1e6:.4f}"),
                    (macro, "power_mw", f"{total * 1e3:.4f}"),
                    (macro, "check_mw", f"{counts['check']:.2f}"),
                    (macro, "check_clock_mw", f"{share * 1e3:.4f}")]
    rows.append(["total", f"{sum(c['reads'] for c in accesses.values()):,}",
                 f"{sum(c['writes'] for c in accesses.values()):,}",
                 f"{sum(cycles - c['reads'] - c['writes'] for c in accesses.values()):,}",
                 f"{totals[0] * 1e6:.3f}", f"{totals[1] * 1e3:.3f}", f"{totals[2] * 1e6:.3f}",
                 f"{totals[3] * 1e3:.3f}", f"{check_total:.2f}", f"{reconstructed * 1e3:.3f}"])
    out.append(table(["macro", "reads", "writes", "deselected", "uJ", "access mW", "leakage uW",
                      "total mW", "check mW", "check clock mW"], rows))

    # workload
    sram = totals[3] * 1e3
    pins = check_total - reconstructed * 1e3
    in_place = workload - check_total + sram
    with_pins = in_place + pins
    out.append("\n")
    out.append(table(["workload", "mW"], [
        ["sign-off power check", f"{workload:.2f}"],
        ["check's SRAM figure", f"{check_total:.2f}"],
        ["SRAMs at counted accesses", f"{sram:.2f}"],
        ["workload, SRAMs at counted accesses", f"{in_place:.2f}"],
        ["check's A_CLK share, recomputed", f"{reconstructed * 1e3:.2f}"],
        ["check's other SRAM pins and nets", f"{pins:.2f}"],
        ["workload, other pins kept", f"{with_pins:.2f}"],
    ]))
    figures += [("total", "sram_mw", f"{sram:.4f}"), ("total", "check_mw", f"{check_total:.2f}"),
                ("total", "check_clock_mw", f"{reconstructed * 1e3:.4f}"),
                ("workload", "signoff_mw", f"{workload:.2f}"),
                ("workload", "sram_in_place_mw", f"{in_place:.4f}"),
                ("workload", "other_pins_kept_mw", f"{with_pins:.4f}")]

    # record reads taken away
    records = [macro for macro in accesses if macro.endswith("u_record")]
    read_j = states[STATES["read"]][1] * joule
    rows = []
    for removed in arguments.remove_record_reads:
        if removed % len(records) or removed > sum(accesses[m]["reads"] for m in records):
            print(f"sram_power: {removed} record reads do not split over {len(records)} records",
                  file=sys.stderr)
            return 1
        silicon = removed * read_j / duration_s
        before = sum(accesses[macro]["share"] for macro in records)
        after = 0.0
        for macro in records:
            counts = dict(accesses[macro])
            counts["reads"] -= removed // len(records)
            after += check_clock_share(counts, states, period_s, joule)
        rows.append([f"{removed:,}", f"{silicon * 1e3:.3f}", f"{(before - after) * 1e3:.3f}"])
        figures += [(f"remove {removed}", "silicon_mw", f"{silicon * 1e3:.4f}"),
                    (f"remove {removed}", "check_mw", f"{(before - after) * 1e3:.4f}")]
    if rows:
        out.append("\n")
        out.append(table(["record reads removed", "silicon mW", "check mW"], rows))

    sys.stdout.write("".join(out))
    if arguments.csv:
        with open(arguments.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["row", "figure", "value"])
            writer.writerows(figures)
    return 0


if __name__ == "__main__":
    sys.exit(main())
