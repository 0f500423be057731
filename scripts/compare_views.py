#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# compare_views.py
# Port timing changes between two sets of Liberty views
# -----------------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

MODES = ["func_slow", "func_fast", "shift_slow", "shift_fast", "capture_slow", "capture_fast"]


def block_end(text, start):
    depth = 1
    index = start
    while depth and index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    if depth:
        raise ValueError("unbalanced braces")
    return index


# Largest table value of each arc, keyed by pin, related pin and timing type
def arcs(path):
    text = open(path).read()
    found = {}
    for pin in re.finditer(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        body = text[pin.end():block_end(text, pin.end())]
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
            group = body[timing.end():block_end(body, timing.end())]
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?', group)
            kind = re.search(r'timing_type\s*:\s*"?([^";]+)"?', group)
            values = [float(number) for table in re.findall(r"values\s*\(([^)]*)\)", group)
                      for number in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", table)]
            if values:
                key = (pin.group(1), related.group(1) if related else "", kind.group(1) if kind else "combinational")
                found[key] = max(found.get(key, -1e9), max(values))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="folder of the earlier views")
    parser.add_argument("--new", required=True, help="folder of the later views")
    parser.add_argument("--name", default="field_regulator")
    arguments = parser.parse_args()

    print(f"{'view':14s} {'arcs':>5s}  largest change of a functional port (ns), by port and check")
    for mode in MODES:
        old_path = os.path.join(arguments.old, f"{arguments.name}_{mode}.lib")
        new_path = os.path.join(arguments.new, f"{arguments.name}_{mode}.lib")
        old, new = arcs(old_path), arcs(new_path)
        if not old or not new:
            print(f"compare_views: no timing arcs in {old_path if not old else new_path}")
            return 1
        if set(old) != set(new):
            print(f"compare_views: {mode} views hold different arcs ({len(set(old) ^ set(new))} differ)")
            return 1
        largest = collections.defaultdict(float)
        for key in old:
            if key[0].startswith("scan_"):
                continue
            check = "setup" if "setup" in key[2] else "hold" if "hold" in key[2] else "out"
            group = re.sub(r"\[\d+\]", "", key[0]) + " " + check
            change = new[key] - old[key]
            if abs(change) > abs(largest[group]):
                largest[group] = change
        worst = sorted(largest.items(), key=lambda item: -abs(item[1]))[:4]
        print(f"{mode:14s} {len(old):5d}  " + ", ".join(f"{group} {change:+.3f}" for group, change in worst))
    return 0


if __name__ == "__main__":
    sys.exit(main())
