# -----------------------------------------------------------------------------
# power_compare.py
# Own power estimate against a sign-off power report
# -----------------------------------------------------------------------------

import argparse
import csv
import json
import re
import sys

FIGURES = [
    ("power_mw", "total"),
    ("internal_power_mw", "internal"),
    ("switching_power_mw", "switching"),
    ("leakage_power_mw", "leakage"),
    ("clock_power_mw", "clock network"),
    ("sequential_power_mw", "flops and latches"),
    ("combinational_power_mw", "logic"),
    ("macro_power_mw", "SRAM macros"),
]

# Cell classes of the instance tables, first match wins
CLASSES = [
    ("SRAM macros", r"^RM_IHPSG13"),
    ("flops", r"^sg13g2_s?dfr"),
    ("clock gates", r"^sg13g2_s?lgcp"),
    ("buffers, inverters, delays", r"^sg13g2_(buf|inv|dlygate)"),
    ("fill, decap, antenna", r"^sg13g2_(fill|decap|antenna)"),
    ("tie cells", r"^sg13g2_tie"),
    ("other logic", r""),
]

COLUMNS = ["internal_w", "switching_w", "leakage_w", "total_w"]


def fail(message):
    print(f"power_compare: {message}", file=sys.stderr)
    sys.exit(1)


def read_totals(path):
    totals = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) == 2:
                totals[words[0]] = words[1]
    return totals


def read_instances(path):
    rows = {}
    with open(path) as file:
        reader = csv.DictReader(file, delimiter="\t")
        missing = [column for column in ["instance", "cell"] + COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            fail(f"{path} lacks the columns {', '.join(missing)}")
        for row in reader:
            rows[row["instance"]] = (row["cell"], [float(row[column]) for column in COLUMNS])
    if not rows:
        fail(f"{path} has no instance")
    return rows


def cell_class(cell):
    for name, pattern in CLASSES:
        if re.search(pattern, cell):
            return name
    return CLASSES[-1][0]


def by_class(rows):
    sums = {name: [0.0] * len(COLUMNS) + [0] for name, _ in CLASSES}
    for cell, values in rows.values():
        entry = sums[cell_class(cell)]
        for index, value in enumerate(values):
            entry[index] += value
        entry[-1] += 1
    return sums


def percent(own, reference):
    if reference == 0.0:
        return "-"
    return f"{100.0 * (own - reference) / reference:+.1f}%"


def main():
    parser = argparse.ArgumentParser(description="Own power estimate against a sign-off power report")
    parser.add_argument("--totals", required=True, help="totals.txt of the own estimate")
    parser.add_argument("--instances", required=True, help="instances.tsv of the own estimate")
    parser.add_argument("--reference-report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--reference-instances", required=True, help="power/instances.tsv of the sign-off run")
    parser.add_argument("--out", required=True, help="comparison to write")
    parser.add_argument("--largest", type=int, default=12, help="instances of largest difference to list")
    args = parser.parse_args()

    totals = read_totals(args.totals)
    with open(args.reference_report) as file:
        figures = json.load(file).get("figures", {})
    own_rows = read_instances(args.instances)
    reference_rows = read_instances(args.reference_instances)

    lines = []
    lines.append(f"Own estimate     {args.totals}")
    lines.append(f"Sign-off report  {args.reference_report}")
    if "workload_ns" in figures and "window_duration_ns" in totals:
        lines.append(f"Window           own {float(totals['window_duration_ns']):,.0f} ns, "
                     f"sign-off workload {figures['workload_ns']:,.0f} ns")
    lines.append("")
    lines.append(f"{'Group':<30} {'own mW':>10} {'sign-off mW':>12} {'difference':>11}")
    for key, name in FIGURES:
        if key not in totals:
            fail(f"{args.totals} has no {key}")
        if key not in figures:
            fail(f"{args.reference_report} has no figure {key}")
        own = float(totals[key])
        reference = float(figures[key])
        lines.append(f"{name:<30} {own:>10.3f} {reference:>12.3f} {percent(own, reference):>11}")

    if "power_with_clock_pin_defaults_mw" in totals:
        own = float(totals["power_with_clock_pin_defaults_mw"])
        reference = float(figures["power_mw"])
        lines.append(f"{'total, clock-pin defaults in':<30} {own:>10.3f} {reference:>12.3f} {percent(own, reference):>11}")

    own_classes = by_class(own_rows)
    reference_classes = by_class(reference_rows)
    lines.append("")
    lines.append(f"{'Cells (total power)':<30} {'count':>7} {'own mW':>10} {'sign-off mW':>12} {'difference':>11}")
    for name, _ in CLASSES:
        own = 1e3 * own_classes[name][3]
        reference = 1e3 * reference_classes[name][3]
        count = own_classes[name][-1]
        lines.append(f"{name:<30} {count:>7} {own:>10.3f} {reference:>12.3f} {percent(own, reference):>11}")
    lines.append("")
    lines.append(f"{'Cells (internal, switching)':<30} {'own mW':>10} {'sign-off mW':>12} {'own mW':>10} {'sign-off mW':>12}")
    for name, _ in CLASSES:
        lines.append(f"{name:<30} {1e3 * own_classes[name][0]:>10.3f} {1e3 * reference_classes[name][0]:>12.3f} "
                     f"{1e3 * own_classes[name][1]:>10.3f} {1e3 * reference_classes[name][1]:>12.3f}")

    only_own = sorted(set(own_rows) - set(reference_rows))
    only_reference = sorted(set(reference_rows) - set(own_rows))
    lines.append("")
    lines.append(f"Instances: {len(own_rows)} own, {len(reference_rows)} sign-off, "
                 f"{len(only_own)} only in the own, {len(only_reference)} only in the sign-off's")

    shared = set(own_rows) & set(reference_rows)
    differences = sorted(shared, key=lambda name: -abs(own_rows[name][1][3] - reference_rows[name][1][3]))
    lines.append("")
    lines.append(f"{'Largest differences':<44} {'cell':<32} {'own uW':>9} {'sign-off uW':>12}")
    for name in differences[:args.largest]:
        lines.append(f"{name:<44} {own_rows[name][0]:<32} {1e6 * own_rows[name][1][3]:>9.2f} "
                     f"{1e6 * reference_rows[name][1][3]:>12.2f}")

    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as file:
        file.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
