#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# swap_scan_inputs.py
# Netlist copy with scan inputs swapped between two chains
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))

import scan_chains  # noqa: E402

SCAN_DATA = re.compile(r"\.SCD\(\s*(\\\S+\s|[^\s()]+)\s*\)")


def statement_span(text, instance):
    """Start and end of the instance's statement in the netlist text."""
    name = scan_chains.display(instance.name)
    pattern = re.compile(r"\b" + re.escape(instance.cell) + r"\s+(?:\\" + re.escape(name) +
                         r"\s|" + re.escape(name) + r"\s*\()")
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        raise scan_chains.NetlistError(f"instance {name} found {len(matches)} times")
    start = matches[0].start()
    return start, text.index(";", start) + 1


def main():
    parser = argparse.ArgumentParser(description="Swap the scan data inputs of two flops")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", action="append", required=True)
    parser.add_argument("--chains", type=int, nargs=2, default=[3, 17],
                        help="scan port indices of the two chains")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.chains[0] == arguments.chains[1]:
        parser.error("two different chains are needed")

    _, netlist, chains, _ = scan_chains.extract(arguments.netlist, arguments.cells)
    by_port = {chain.port: chain for chain in chains if chain.flops}
    for port in arguments.chains:
        if port not in by_port:
            raise scan_chains.NetlistError(f"no chain ends at scan_out[{port}]")
    first, second = (by_port[port] for port in arguments.chains)

    # A third of the way into one chain, two thirds into the other, so both
    # lengths change as well as their scan inputs
    flops = [netlist.instances[first.flops[len(first.flops) // 3]],
             netlist.instances[second.flops[2 * len(second.flops) // 3]]]

    with open(arguments.netlist) as handle:
        text = handle.read()
    spans = sorted((statement_span(text, flop), flop) for flop in flops)
    statements = [text[start:end] for (start, end), _ in spans]
    connections = []
    for statement in statements:
        found = SCAN_DATA.findall(statement)
        if len(found) != 1:
            raise scan_chains.NetlistError("no single SCD connection in a swapped instance")
        connections.append(found[0])

    swapped = [SCAN_DATA.sub(lambda _: f".SCD({connections[1 - i]})", statement)
               for i, statement in enumerate(statements)]
    (start_a, end_a), _ = spans[0]
    (start_b, end_b), _ = spans[1]
    text = text[:start_a] + swapped[0] + text[end_a:start_b] + swapped[1] + text[end_b:]

    with open(arguments.out, "w") as handle:
        handle.write(text)
    for (_, flop), connection in zip(spans, reversed(connections)):
        print(f"{scan_chains.display(flop.name)}: SCD now on {connection.strip()}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (scan_chains.NetlistError, OSError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
