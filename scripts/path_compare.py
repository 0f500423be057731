#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# path_compare.py
# Worst path groups of two layouts side by side, by domain
# -----------------------------------------------------------------------------
"""Write the ten worst path groups of each domain of one mode for a layout
before and after a change, from two path breakdowns (paths.csv and
domains.csv of scripts/path_breakdown.py), as reStructuredText tables. Each
table names the layouts, the grade and the mode. The cells column is the
depth of the group's worst path, so a read path's entry shows the cells
between the SRAM pin and its register."""

import argparse
import csv
import sys


def fail(message):
    sys.exit(f"path_compare: {message}")


def read_csv(path, wanted):
    with open(path) as f:
        lines = [line for line in f if not line.startswith("#")]
    reader = csv.DictReader(lines)
    missing = [column for column in wanted if column not in (reader.fieldnames or [])]
    if missing:
        fail(f"{path} has no column {', '.join(missing)}")
    return list(reader)


def short(name):
    return name.replace("memory_pair", "mp").replace("u_output_scheduler", "sched").replace("u_observer_engine", "obs")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="folder of the first breakdown")
    parser.add_argument("--after", required=True, help="folder of the second breakdown")
    parser.add_argument("--names", nargs=2, required=True, help="names of the two layouts")
    parser.add_argument("--grade", required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    columns = ["mode", "domain", "rank", "start_group", "end_group", "slack_ns", "depth", "period_or_bound_ns"]
    sides = []
    domains = []
    for folder in (args.before, args.after):
        rows = read_csv(f"{folder}/paths.csv", columns)
        summary = read_csv(f"{folder}/domains.csv", ["mode", "domain", "wns_ns", "shortest_period_ns"])
        by_domain = {}
        for row in rows:
            if row["mode"] == args.mode:
                by_domain.setdefault(row["domain"], []).append(row)
        sides.append((by_domain, {r["domain"]: r for r in summary if r["mode"] == args.mode}))
        for domain in by_domain:
            if domain not in domains:
                domains.append(domain)
    if not domains:
        fail(f"no path group of mode {args.mode}")

    out = []
    out.append(f".. Written by scripts/path_compare.py from the path breakdowns of {args.names[0]} and {args.names[1]}\n")
    for domain in domains:
        before, after = (side[0].get(domain, []) for side in sides)
        if not before or not after:
            fail(f"domain {domain} is in only one breakdown")
        title = f"``{domain}``, {args.mode} mode, {args.grade} MHz grade: {args.names[0]} against {args.names[1]}"
        out.append(title)
        out.append("")
        summaries = [side[1].get(domain) for side in sides]
        if all(summaries):
            out.append(f"Worst slack {float(summaries[0]['wns_ns']):+.3f} ns against {float(summaries[1]['wns_ns']):+.3f} ns, "
                       f"shortest period {float(summaries[0]['shortest_period_ns']):.3f} ns against "
                       f"{float(summaries[1]['shortest_period_ns']):.3f} ns.")
            out.append("")
        header = ["", f"{args.names[0]} group", "cells", "slack", f"{args.names[1]} group", "cells", "slack"]
        table = []
        for rank in range(max(len(before), len(after))):
            left = before[rank] if rank < len(before) else None
            right = after[rank] if rank < len(after) else None
            cell = lambda r, key: "" if r is None else r[key]
            group = lambda r: "" if r is None else f"``{short(r['start_group'])}`` to ``{short(r['end_group'])}``"
            slack = lambda r: "" if r is None else f"{float(r['slack_ns']):+.3f}"
            table.append([str(rank + 1), group(left), cell(left, "depth"), slack(left),
                          group(right), cell(right, "depth"), slack(right)])
        widths = [max(len(header[i]), *(len(row[i]) for row in table)) for i in range(len(header))]
        rule = "  ".join("=" * w for w in widths)
        out.append(rule)
        out.append("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
        out.append(rule)
        for row in table:
            out.append("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
        out.append(rule)
        out.append("")
    with open(args.out, "w") as f:
        f.write("\n".join(out))


if __name__ == "__main__":
    main()
