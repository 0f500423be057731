# -----------------------------------------------------------------------------
# liberty_default_power.py
# Default internal power of input pins beside their states
# -----------------------------------------------------------------------------

import argparse
import re
import sys

BLOCK = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}')


def fail(message):
    print(f"liberty_default_power: {message}", file=sys.stderr)
    sys.exit(1)


def numbers(text):
    return [float(value) for value in re.findall(r'[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?', text)]


def table(body, kind):
    """Index and values of a rise_power or fall_power group, scalar or 1-D."""
    match = re.search(kind + r'\s*\(([^)]*)\)\s*\{(.*?)\}', body, re.S)
    if match is None:
        return None
    template, content = match.group(1).strip(), match.group(2)
    index = re.search(r'index_1\s*\(\s*"([^"]*)"\s*\)', content)
    values = re.search(r'values\s*\((.*?)\)\s*;', content, re.S)
    if values is None:
        fail(f"a {kind} group without values")
    values = numbers(values.group(1).replace('\\', ' '))
    if index is None:
        index = TEMPLATES.get(template)
        if template == "scalar":
            index = []
    else:
        index = numbers(index.group(1))
    if index is None:
        fail(f"template {template} is unknown")
    if len(values) != max(1, len(index)):
        fail(f"a {kind} table of {len(values)} values on {len(index)} points")
    return index, values


TEMPLATES = {}


def main():
    parser = argparse.ArgumentParser(description="Default internal power of input pins beside their states")
    parser.add_argument("--lib", required=True, help="Liberty file")
    parser.add_argument("--out", required=True, help="table to write")
    args = parser.parse_args()

    with open(args.lib) as file:
        text = file.read()
    for match in re.finditer(r'power_lut_template\s*\(([^)]*)\)\s*\{(.*?)\}', text, re.S):
        index = re.search(r'index_1\s*\(\s*"([^"]*)"\s*\)', match.group(2))
        variable = re.search(r'variable_1\s*:\s*(\w+)', match.group(2))
        if index and variable and variable.group(1) == "input_transition_time":
            TEMPLATES[match.group(1).strip()] = numbers(index.group(1))

    # Walk the groups, keeping each input pin's internal power groups that
    # have no related pin
    stack = []
    cell = pin = None
    clock = {}
    groups = {}
    for match in BLOCK.finditer(text):
        if match.group(0) == "}":
            if not stack:
                fail("unbalanced braces")
            kind, name, start = stack.pop()
            body = text[start:match.start()]
            if kind == "internal_power" and cell and pin and "related_pin" not in body:
                when = re.search(r'when\s*:\s*"([^"]*)"', body)
                groups.setdefault((cell, pin), []).append((when is not None, body))
            elif kind == "pin" and cell:
                own = body
                while True:
                    inner = re.sub(r'\w+\s*\([^)]*\)\s*\{[^{}]*\}', '', own)
                    if inner == own:
                        break
                    own = inner
                # A test_cell repeats the pins without their attributes
                clock[(cell, name)] = clock.get((cell, name), False) or \
                    re.search(r'\bclock\s*:\s*true', own) is not None
                pin = None
            elif kind == "cell":
                cell = None
            continue
        kind, name = match.group(1), match.group(2).strip().strip('"')
        stack.append((kind, name, match.end()))
        if kind == "cell":
            cell = name
        elif kind == "pin" and cell:
            pin = name

    rows = []
    for (cell_name, pin_name), entries in sorted(groups.items()):
        states = [body for has_when, body in entries if has_when]
        defaults = [body for has_when, body in entries if not has_when]
        if not states or not defaults:
            continue
        if len(defaults) > 1:
            fail(f"{cell_name}/{pin_name} has {len(defaults)} default groups")
        rise = table(defaults[0], "rise_power")
        fall = table(defaults[0], "fall_power")
        if rise is None or fall is None:
            fail(f"{cell_name}/{pin_name}: the default group lacks rise or fall power")
        rows.append((cell_name, pin_name, clock.get((cell_name, pin_name), False), rise, fall))
    if not rows:
        fail(f"{args.lib} has no input pin with a default beside state groups")

    with open(args.out, "w") as out:
        out.write("# Written by scripts/liberty_default_power.py from " + args.lib + "\n")
        out.write("# cell pin clock rise_index rise_pj fall_index fall_pj\n")
        for cell_name, pin_name, is_clock, rise, fall in rows:
            fields = [cell_name, pin_name, "1" if is_clock else "0"]
            for index, values in (rise, fall):
                fields.append(",".join(f"{value:g}" for value in index) or "-")
                fields.append(",".join(f"{value:g}" for value in values))
            out.write(" ".join(fields) + "\n")


if __name__ == "__main__":
    main()
