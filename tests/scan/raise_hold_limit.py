#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# raise_hold_limit.py
# SDF copy with one scan flop's hold limit raised
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))

import scan_chains  # noqa: E402

INSTANCE = re.compile(r"^\s*\(INSTANCE\s+(.*?)\s*\)\s*$")
SCAN_HOLD = re.compile(r"^(\s*\(HOLD \((?:posedge|negedge) SCD\) \(posedge CLK\) )\([^)]*\)(\)\s*)$")


def main():
    parser = argparse.ArgumentParser(description="Raise the hold limit on the scan input of one flop")
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", action="append", required=True)
    parser.add_argument("--chain", type=int, default=9, help="scan port index of the chain")
    parser.add_argument("--limit", type=float, default=10.0, help="hold limit in ns")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    _, _, chains, _ = scan_chains.extract(arguments.netlist, arguments.cells)
    by_port = {chain.port: chain for chain in chains if chain.flops}
    if arguments.chain not in by_port:
        raise scan_chains.NetlistError(f"no chain ends at scan_out[{arguments.chain}]")
    flops = by_port[arguments.chain].flops
    target = scan_chains.display(flops[len(flops) // 2])

    # The limit is far above any arrival after the clock and far below the
    # scan period, so every change of the flop's scan data violates it
    value = f"({arguments.limit:.4f}::{arguments.limit:.4f})"
    raised = 0
    inside = False
    with open(arguments.sdf) as source, open(arguments.out, "w") as copy:
        for line in source:
            if line.strip() == "(CELL":
                inside = False
            match = INSTANCE.match(line)
            if match:
                inside = match.group(1).replace("\\", "") == target
            hold = SCAN_HOLD.match(line) if inside else None
            if hold:
                line = hold.group(1) + value + hold.group(2)
                raised += 1
            copy.write(line)
    if raised != 2:
        raise scan_chains.NetlistError(f"{raised} scan hold limits of {target} found, 2 expected")
    print(f"{target} on chain {arguments.chain}: hold limit on SCD raised to {arguments.limit:.3f} ns")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (scan_chains.NetlistError, OSError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
