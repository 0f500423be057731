#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# grade_power.py
# Workload power of a faster speed grade from the 120 MHz grade's activity
# -----------------------------------------------------------------------------
"""Scale the sign-off's power table of the 120 MHz workload to another grade.

Every clock of the block except hclk comes from the LO, so at a grade whose
LO is SCALE times faster each of their toggles comes SCALE times as often.
The estimate keeps each instance's leakage, multiplies the internal and
switching power of every instance outside the hclk domain by SCALE, and
keeps those of the hclk domain's cells (flow/domain_cells.tcl). The table
must hold every hclk cell, and the columns that the estimate reads.
"""

import argparse
import csv
import sys


def fail(message):
    sys.exit(f"grade_power: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the 120 MHz sign-off run")
    parser.add_argument("--domain-cells", required=True, help="hclk cells from flow/domain_cells.tcl")
    parser.add_argument("--scale", type=float, required=True, help="LO ratio of the grade to the 120 MHz grade")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    hclk = set()
    with open(args.domain_cells) as f:
        for line in f:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                fail(f"{args.domain_cells}: unparsed line {line.strip()!r}")
            hclk.add(fields[0])
    if not hclk:
        fail(f"{args.domain_cells} lists no cell")

    wanted = ["instance", "internal_w", "switching_w", "leakage_w", "total_w"]
    sums = {"leakage": 0.0, "lo_dynamic": 0.0, "hclk_dynamic": 0.0}
    total = 0.0
    seen = set()
    with open(args.instances) as f:
        reader = csv.DictReader(f, delimiter="\t")
        missing = [column for column in wanted if column not in (reader.fieldnames or [])]
        if missing:
            fail(f"{args.instances} has no column {', '.join(missing)}")
        for row in reader:
            try:
                internal = float(row["internal_w"])
                switching = float(row["switching_w"])
                leakage = float(row["leakage_w"])
                total += float(row["total_w"])
            except (TypeError, ValueError):
                fail(f"{args.instances}: unparsed row {row}")
            sums["leakage"] += leakage
            if row["instance"] in hclk:
                sums["hclk_dynamic"] += internal + switching
                seen.add(row["instance"])
            else:
                sums["lo_dynamic"] += internal + switching
    absent = hclk - seen
    if absent:
        fail(f"{len(absent)} hclk cells are not in the power table, such as {sorted(absent)[0]}")

    base = sums["leakage"] + sums["lo_dynamic"] + sums["hclk_dynamic"]
    scaled = sums["leakage"] + args.scale * sums["lo_dynamic"] + sums["hclk_dynamic"]
    with open(args.out, "w") as out:
        out.write(f"# Written by scripts/grade_power.py from {args.instances}\n")
        out.write(f"# and {args.domain_cells}, LO-derived dynamic power times {args.scale}\n")
        out.write(f"{'part':<32} {'120 MHz, mW':>12} {'scaled, mW':>12}\n")
        rows = [
            ("leakage", sums["leakage"], sums["leakage"]),
            ("dynamic, LO-derived clocks", sums["lo_dynamic"], args.scale * sums["lo_dynamic"]),
            (f"dynamic, hclk ({len(hclk)} cells)", sums["hclk_dynamic"], sums["hclk_dynamic"]),
            ("total", base, scaled),
        ]
        for name, value, grade in rows:
            out.write(f"{name:<32} {value * 1e3:12.3f} {grade * 1e3:12.3f}\n")
        out.write(f"table total as written {total * 1e3:.3f} mW\n")
    with open(args.out) as f:
        sys.stdout.write(f.read())


if __name__ == "__main__":
    main()
