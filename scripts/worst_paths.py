#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# worst_paths.py
# Worst setup and hold path of each mode
# -----------------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

MODES = ["func", "shift", "capture"]
CHECKS = [("setup", "slow"), ("hold", "fast")]


def paths(report):
    text = open(report).read()
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        sys.exit("worst_paths: no path in %s" % report)
    for block in blocks:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        group = re.search(r"Path Group: (\S+)", block).group(1)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not slack:
            sys.exit("worst_paths: a path in %s has no slack line" % report)
        arrival = block.split("data arrival time")[0]
        stages = []
        launched = False
        for line in arrival.splitlines():
            match = re.match(r"^\s*(?:\d+\s+\S+\s+)?\S+\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[v^]\s+(\S+)\s+\((\S+)\)", line)
            if not match:
                continue
            delay, _, pin, cell = match.groups()
            if launched:
                stages.append((float(delay), pin, cell))
            if pin.endswith("/CLK") or pin.endswith("/CLK_N") or re.search(r"/A_CLK$", pin):
                launched = True
        yield float(slack.group(1)), start, end, group, stages


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", help="timing folder of a sign-off run")
    parser.add_argument("--stages", type=int, default=3)
    args = parser.parse_args()

    for mode in MODES:
        for check, corner in CHECKS:
            found = glob.glob(os.path.join(args.timing, mode, corner + "_*", check + ".rpt"))
            if len(found) != 1:
                sys.exit("worst_paths: expected one %s report of %s at %s, found %d" % (check, mode, corner, len(found)))
            worst = min(paths(found[0]), key=lambda path: path[0])
            slack, start, end, group, stages = worst
            corner_name = os.path.basename(os.path.dirname(found[0]))
            print("%s %s at %s: %+.3f ns, group %s" % (mode, check, corner_name, slack, group))
            print("    from %s" % start)
            print("    to   %s" % end)
            total = sum(stage[0] for stage in stages)
            main_stages = sorted(stages, reverse=True)[:args.stages]
            print("    %d stages, %.3f ns after the launch; largest: %s" % (
                len(stages), total,
                ", ".join("%s %.3f" % (cell, delay) for delay, _, cell in main_stages)))


if __name__ == "__main__":
    main()
