#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# path_breakdown.py
# Tables of the worst path groups by domain
# -----------------------------------------------------------------------------

import argparse
import csv
import os
import sys

DOMAIN_FIELDS = ("kind", "mode", "domain", "period", "paths", "groups", "slack", "needed",
                 "uncertainty", "half", "start", "end")
GROUP_FIELDS = ("kind", "mode", "domain", "rank", "start_group", "end_group", "members", "slack",
                "check", "edges", "depth", "arrival", "latency", "launch", "external", "cells",
                "wires", "needed", "start", "end")
NUMBERS = ("slack", "arrival", "latency", "launch", "external", "cells", "wires", "needed")
BOUND = "path delay"


class InputError(Exception):
    pass


def read_rows(path):
    domains = []
    groups = []
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            names = {"domain": DOMAIN_FIELDS, "group": GROUP_FIELDS}.get(fields[0])
            if names is None or len(fields) != len(names):
                raise InputError(f"{path}:{number}: line not understood")
            row = dict(zip(names, fields))
            try:
                if fields[0] == "group":
                    for name in NUMBERS:
                        row[name] = float(row[name])
                    row["rank"], row["members"], row["depth"] = (
                        int(row["rank"]), int(row["members"]), int(row["depth"]))
                    if row["edges"] not in ("full", "half", "bound"):
                        raise ValueError
                    groups.append(row)
                else:
                    row["paths"], row["groups"] = int(row["paths"]), int(row["groups"])
                    row["slack"] = float(row["slack"])
                    if row["domain"] != BOUND:
                        for name in ("period", "needed", "uncertainty"):
                            row[name] = float(row[name])
                        row["half"] = int(row["half"])
                    domains.append(row)
            except ValueError:
                raise InputError(f"{path}:{number}: a figure is not a number")
    if not any(row["domain"] != BOUND for row in domains):
        raise InputError(f"{path} times no clock domain")
    for row in domains:
        ranks = [group["rank"] for group in groups
                 if (group["mode"], group["domain"]) == (row["mode"], row["domain"])]
        if ranks != list(range(1, min(10, row["groups"]) + 1)):
            raise InputError(f"{path}: {row['mode']} {row['domain']} lists groups {ranks}")
    return domains, groups


def shares(group):
    on_chip = group["launch"] + group["cells"] + group["wires"]
    if on_chip <= 0:
        raise InputError(f"the path {group['start']} to {group['end']} has no delay on chip")
    return (group["launch"] + group["cells"]) / on_chip, group["wires"] / on_chip


def table(lines, header, rows, text_columns):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row, head=False):
        return "  ".join(text.ljust(width) if head or column < text_columns else text.rjust(width)
                         for column, (text, width) in enumerate(zip(row, widths))).rstrip()

    lines.extend([rule, line(header, True), rule] + [line(row) for row in rows] + [rule, ""])


def literal(name):
    return f"``{name}``"


def write(domains, groups, folder, sources):
    lines = []
    records = []

    lines += ["Shortest periods", "-" * 16, ""]
    lines.append(
        "The table below gives, for each mode and clock domain, the worst setup or recovery "
        "slack, the number of endpoints and of path groups, and the shortest period that every "
        "path of the domain would meet with its uncertainty held. A full-cycle path needs the "
        "period less its slack, and a half-cycle path the period less twice its slack. Port "
        "budgets are held as they stand.")
    lines.append("")
    rows = []
    for row in domains:
        if row["domain"] == BOUND:
            continue
        frequency = 1e3 / row["needed"]
        rows.append([row["mode"], literal(row["domain"]), f"{row['period']:.3f}",
                     f"{row['uncertainty']:.3f}", f"{row['slack']:+.3f}", f"{row['paths']:,}",
                     f"{row['groups']:,}", f"{row['half']:,}", f"{row['needed']:.3f}",
                     f"{frequency:.1f}"])
        records.append(("domain", row["mode"], row["domain"], row["period"], row["uncertainty"],
                        row["slack"], row["paths"], row["groups"], row["half"], row["needed"],
                        row["start"], row["end"]))
    table(lines, ["mode", "domain", "period, ns", "uncertainty", "WNS, ns", "endpoints", "groups",
                  "half-cycle", "shortest, ns", "MHz"], rows, 2)

    bounded = [row for row in domains if row["domain"] == BOUND]
    if bounded:
        lines.append(
            "Crossings and reset pins are bounded by set_max_delay, which does not follow the "
            "period, so they stand in their own tables, where the last column is the bound that "
            "the path would meet. " + " ".join(
                f"In {row['mode']} mode {row['paths']:,} such endpoints form {row['groups']:,} "
                f"groups, with a worst slack of {row['slack']:+.3f} ns." for row in bounded))
        lines.append("")

    lines.append(
        "In the tables of path groups, bits counts the endpoints of a group, depth the cells "
        "after the startpoint, and launch the clock-to-output delay of the launching register "
        "or macro, or the input delay of a port. The shares of cell and wire delay are taken "
        "over the launch, cells and wires on the chip, without the clock latency or an input "
        "delay. A wire's share is its own RC delay, and the delay that its load adds to the "
        "driving cell counts as cell delay.")
    lines.append("")

    for domain in domains:
        mode, name = domain["mode"], domain["domain"]
        members = [group for group in groups if (group["mode"], group["domain"]) == (mode, name)]
        title = f"{mode} mode, {name}"
        lines += [title, "-" * len(title), ""]
        last = "bound, ns" if name == BOUND else "period, ns"
        lines.append(f"The {len(members)} worst path groups of ``{name}`` in {mode} mode are "
                     f"listed below, each by its worst path.")
        lines.append("")
        rows = []
        for group in members:
            cell_share, wire_share = shares(group)
            launch = group["launch"] if group["launch"] else group["external"]
            check = "" if group["check"] == "setup" else f" ({group['check']})"
            edges = " (half)" if group["edges"] == "half" else ""
            rows.append([str(group["rank"]), literal(group["start_group"]),
                         literal(group["end_group"]) + check + edges, f"{group['members']:,}",
                         f"{group['slack']:+.3f}", str(group["depth"]), f"{launch:.3f}",
                         f"{group['cells']:.3f}", f"{group['wires']:.3f}",
                         f"{100 * cell_share:.0f} %", f"{100 * wire_share:.0f} %",
                         f"{group['needed']:.3f}"])
            records.append(("group", mode, name, group["rank"], group["start_group"],
                            group["end_group"], group["members"], group["slack"], group["check"],
                            group["edges"], group["depth"], group["arrival"], group["latency"],
                            group["launch"], group["external"], group["cells"], group["wires"],
                            round(cell_share, 3), round(wire_share, 3), group["needed"],
                            group["start"], group["end"]))
        table(lines, ["", "start", "end", "bits", "slack", "depth", "launch", "cells", "wires",
                      "cell", "wire", last], rows, 3)

    os.makedirs(folder, exist_ok=True)
    banner = f"Written by scripts/path_breakdown.py from {sources}"
    with open(os.path.join(folder, "paths.rst"), "w") as handle:
        handle.write(f".. {banner}\n\n" + "\n".join(lines).rstrip() + "\n")
    headers = {
        "domain": ("mode", "domain", "period_ns", "uncertainty_ns", "wns_ns", "endpoints",
                   "groups", "half_cycle_paths", "shortest_period_ns", "start", "end"),
        "group": ("mode", "domain", "rank", "start_group", "end_group", "bits", "slack_ns",
                  "check", "edges", "depth", "arrival_ns", "latency_ns", "launch_ns",
                  "input_delay_ns", "cells_ns", "wires_ns", "cell_share", "wire_share",
                  "period_or_bound_ns", "start", "end"),
    }
    for kind, name in (("domain", "domains.csv"), ("group", "paths.csv")):
        with open(os.path.join(folder, name), "w", newline="") as handle:
            handle.write(f"# {banner}\n")
            writer = csv.writer(handle)
            writer.writerow(headers[kind])
            writer.writerows(record[1:] for record in records if record[0] == kind)


def main():
    parser = argparse.ArgumentParser(description="Tables of the worst path groups by domain")
    parser.add_argument("--rows", action="append", required=True, help="rows of one mode")
    parser.add_argument("--out", required=True, help="folder for paths.rst, paths.csv and domains.csv")
    arguments = parser.parse_args()
    try:
        domains, groups = [], []
        for path in arguments.rows:
            more_domains, more_groups = read_rows(path)
            domains += more_domains
            groups += more_groups
        write(domains, groups, arguments.out,
              ", ".join(os.path.basename(path) for path in arguments.rows))
    except InputError as error:
        print(f"path_breakdown: {error}", file=sys.stderr)
        sys.exit(1)
    print(f"path_breakdown: {len(domains)} domains, {len(groups)} path groups, written to "
          f"{os.path.join(arguments.out, 'paths.rst')}, paths.csv and domains.csv")


if __name__ == "__main__":
    main()
