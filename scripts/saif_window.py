# -----------------------------------------------------------------------------
# saif_window.py
# Cut a simulator's SAIF to its activity window
# -----------------------------------------------------------------------------

import argparse
import re
import sys

UNITS_PS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6, "ms": 1e9, "s": 1e12}

NET_LINE = re.compile(
    r"^(\s*\(\S+)\s+\(T0 (\d+)\)\s+\(T1 (\d+)\)\s+\(TZ (\d+)\)\s+\(TX (\d+)\)(.*)$")


def fail(message):
    print(f"saif_window: {message}", file=sys.stderr)
    sys.exit(1)


def figure(log_file, name):
    value = None
    with open(log_file) as log:
        for line in log:
            words = line.split()
            if len(words) == 3 and words[0] == "FIGURE" and words[1] == name:
                value = float(words[2])
    if value is None:
        fail(f"{log_file} prints no FIGURE {name}")
    return value


def main():
    parser = argparse.ArgumentParser(description="Cut a simulator's SAIF to its activity window")
    parser.add_argument("--saif", required=True, help="SAIF as the simulator wrote it")
    parser.add_argument("--out", required=True, help="SAIF of the window")
    parser.add_argument("--window", required=True, help="window summary to write")
    parser.add_argument("--from-ns", type=float, help="start of the dump")
    parser.add_argument("--log", help="simulation log with FIGURE lines")
    parser.add_argument("--from-figure", help="FIGURE of the log that gives the start")
    parser.add_argument("--to-figure", help="FIGURE of the log that gives the end")
    parser.add_argument("--top", help="top instance to keep, the others are left out")
    args = parser.parse_args()

    if args.from_figure:
        if not args.log:
            fail("--from-figure needs --log")
        from_ns = figure(args.log, args.from_figure)
    elif args.from_ns is not None:
        from_ns = args.from_ns
    else:
        fail("give --from-ns or --from-figure")
    to_ns = figure(args.log, args.to_figure) if args.to_figure else None

    with open(args.saif) as source:
        lines = source.read().splitlines()

    # Header
    unit_ps = None
    duration = None
    for line in lines[:40]:
        match = re.match(r"^\s*\(TIMESCALE\s+(\d+)\s*([a-z]+)\)", line)
        if match:
            if match.group(2) not in UNITS_PS:
                fail(f"unknown time unit {match.group(2)}")
            unit_ps = int(match.group(1)) * UNITS_PS[match.group(2)]
        match = re.match(r"^\s*\(DURATION\s+(\d+)\)", line)
        if match:
            duration = int(match.group(1))
    if unit_ps is None or duration is None:
        fail(f"{args.saif} has no TIMESCALE or DURATION")

    # The simulator counts toggles from the dump on, but counts the time
    # before it as low and keeps the whole run as the duration. That time is
    # taken off T0 and the duration. A dump that already spans the window
    # alone is passed through.
    end_ns = duration * unit_ps / 1e3
    offset = round(from_ns * 1e3 / unit_ps)
    if offset == 0:
        shift = 0
    elif to_ns is not None and abs(end_ns - (to_ns - from_ns)) <= 1.0:
        shift = 0
        end_ns = to_ns
    else:
        shift = offset
    if to_ns is not None and abs(end_ns - to_ns) > 1.0:
        fail(f"the SAIF ends at {end_ns:.0f} ns, the run's window at {to_ns:.0f} ns")
    window = duration - shift
    if window <= 0:
        fail(f"the window starts at {from_ns} ns, after the dump's end at {end_ns:.0f} ns")

    # The simulator writes each package as a top instance beside the bench,
    # which some readers refuse
    nets = 0
    toggling = 0
    output = []
    depth = 0
    dropping = False
    kept_top = False
    for line in lines:
        opened = len(re.findall(r"(?<!\\)\(", line))
        closed = len(re.findall(r"(?<!\\)\)", line))
        if args.top and depth == 1 and line.lstrip().startswith("(INSTANCE"):
            name = line.split()[1] if len(line.split()) > 1 else ""
            dropping = name != args.top
            kept_top = kept_top or not dropping
        depth += opened - closed
        if dropping:
            if depth <= 1:
                dropping = False
            continue
        match = re.match(r"^\s*\(DURATION\s+\d+\)", line)
        if match:
            output.append(f"(DURATION {window})")
            continue
        match = NET_LINE.match(line)
        if not match:
            output.append(line)
            continue
        head, t0, t1, tz, tx, rest = match.groups()
        t0, t1, tz, tx = int(t0) - shift, int(t1), int(tz), int(tx)
        if t0 < 0:
            fail(f"{head.strip()} is high before the window, which the dump cannot show")
        if t0 + t1 + tz + tx != window:
            fail(f"{head.strip()} covers {t0 + t1 + tz + tx} of the window's {window} time units")
        toggle_count = re.search(r"\(TC (\d+)\)", rest)
        if toggle_count is None:
            fail(f"{head.strip()} has no TC")
        nets += 1
        if int(toggle_count.group(1)) > 0:
            toggling += 1
        output.append(f"{head} (T0 {t0}) (T1 {t1}) (TZ {tz}) (TX {tx}){rest}")

    if args.top and not kept_top:
        fail(f"{args.saif} has no top instance {args.top}")
    if nets == 0:
        fail(f"{args.saif} holds no net")
    if toggling == 0:
        fail(f"no net of {args.saif} toggles")

    with open(args.out, "w") as out:
        out.write("\n".join(output) + "\n")
    with open(args.window, "w") as summary:
        summary.write(f"from_ns      {from_ns:.0f}\n")
        summary.write(f"to_ns        {from_ns + window * unit_ps / 1e3:.0f}\n")
        summary.write(f"duration_ns  {window * unit_ps / 1e3:.0f}\n")
        summary.write(f"nets         {nets}\n")
        summary.write(f"toggling     {toggling}\n")


if __name__ == "__main__":
    main()
