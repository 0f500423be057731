#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_chains.py
# Scan chains traced from a gate-level netlist
# -----------------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/"
    r"|\\\S+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"
    r"|\d+"
    r"|\S",
    re.S,
)
IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
CONSTANT = re.compile(r"\d*'[sS]?[bBoOdDhH]")
DIRECTIVE = re.compile(r"^[ \t]*`.*$", re.M)

PORT_DIRECTIONS = ("input", "output", "inout")
SEQUENTIAL_PRIMITIVES = ("ihp_dff", "ihp_latch")


class NetlistError(Exception):
    pass


# -----------------------------------------------------------------------------
# Tokens
# -----------------------------------------------------------------------------

def tokens_of(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if not token.startswith(("//", "/*")):
            yield token


def plain_name(token):
    """Escaped identifiers that are plain identifiers lose the backslash."""
    if token.startswith("\\") and IDENTIFIER.match(token[1:]):
        return token[1:]
    return token


def display(name):
    return name[1:] if name.startswith("\\") else name


class Statements:
    """Splits a token stream into statements at semicolons."""

    def __init__(self, text):
        self.tokens = list(tokens_of(DIRECTIVE.sub("", text)))

    def __iter__(self):
        statement = []
        for token in self.tokens:
            if token == ";":
                yield statement
                statement = []
            elif token in ("endmodule", "endprimitive", "endspecify", "endtable"):
                if statement:
                    yield statement
                yield [token]
                statement = []
            else:
                statement.append(token)
        if statement:
            yield statement


# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.primitives = []

    def is_scan_flop(self):
        return {"SCD", "SCE"} <= set(self.inputs) and "Q" in self.outputs

    def is_sequential(self):
        return any(p.startswith(SEQUENTIAL_PRIMITIVES) for p in self.primitives)

    def is_latch(self):
        return self.is_sequential() and not any(p.startswith("ihp_dff") for p in self.primitives)

    def is_clock_gate(self):
        return "GCLK" in self.outputs

    def is_mux(self):
        return {"A0", "A1", "S"} <= set(self.inputs) and len(self.outputs) == 1

    def single_stage(self):
        """'buf' or 'not' for a one-input cell built of that gate alone."""
        if len(self.inputs) == 1 and len(self.outputs) == 1 and len(self.primitives) == 1:
            if self.primitives[0] in ("buf", "not"):
                return self.primitives[0]
        return None


def read_cells(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        cell = None
        in_specify = False
        for statement in Statements(text):
            if not statement:
                continue
            head = statement[0]
            if head == "module":
                cell = Cell(statement[1])
                cells[cell.name] = cell
                # ANSI headers declare directions inside the port list
                rest = statement[2:]
                for index, token in enumerate(rest):
                    if token in PORT_DIRECTIONS:
                        declare(cell, rest[index:])
            elif cell is None:
                continue
            elif head == "endmodule":
                cell = None
            elif head == "specify":
                in_specify = True
            elif head == "endspecify":
                in_specify = False
            elif in_specify:
                continue
            elif head in PORT_DIRECTIONS:
                declare(cell, statement)
            elif head in ("buf", "not", "and", "or", "nand", "nor", "xor", "xnor", "bufif0",
                          "bufif1", "notif0", "notif1", "pullup", "pulldown") \
                    or head.startswith("ihp_"):
                cell.primitives.append(head)
    return cells


def declare(cell, statement):
    direction = statement[0]
    for token in statement[1:]:
        if token in PORT_DIRECTIONS or token in (",", "(", ")"):
            if token in PORT_DIRECTIONS:
                direction = token
            continue
        if token in ("wire", "reg", "logic", "signed") or token in ("[", "]", ":") \
                or token.isdigit():
            continue
        if IDENTIFIER.match(token):
            names = cell.outputs if direction == "output" else cell.inputs
            if token not in names:
                names.append(token)


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}
        self.port_widths = {}
        self.instances = {}
        self.driver = {}


def parse_reference(tokens, position):
    """One net expression from position; returns (list of nets, next position)."""
    token = tokens[position]
    if token == "{":
        nets = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = parse_reference(tokens, position)
            nets.extend(part)
        return nets, position + 1
    if CONSTANT.match(token):
        return ["constant " + token], position + 1
    if token.startswith("\\") or IDENTIFIER.match(token):
        name = plain_name(token)
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            close = tokens.index("]", position)
            select = "".join(tokens[position + 1:close])
            if ":" in select:
                raise NetlistError(f"part select {name}[{select}] is not supported")
            name = f"{name}[{select}]"
            position = close + 1
        return [name], position
    raise NetlistError(f"unexpected token '{token}' in a connection")


def parse_instance(statement):
    cell = statement[0]
    position = 1
    if statement[position] == "#":
        raise NetlistError(f"parameters on an instance of {cell} are not supported")
    name = plain_name(statement[position])
    position += 1
    if statement[position] != "(":
        raise NetlistError(f"instance {display(name)} of {cell} has no connection list")
    position += 1
    pins = {}
    while statement[position] != ")":
        token = statement[position]
        if token == ",":
            position += 1
            continue
        if token != "." or statement[position + 2] != "(":
            raise NetlistError(f"instance {display(name)}: connections by order are not supported")
        pin = statement[position + 1]
        position += 3
        if statement[position] == ")":
            pins[pin] = []
            position += 1
            continue
        nets, position = parse_reference(statement, position)
        if statement[position] != ")":
            raise NetlistError(f"instance {display(name)}: pin {pin} has an unparsed connection")
        pins[pin] = nets
        position += 1
    if position != len(statement) - 1:
        raise NetlistError(f"instance {display(name)}: text after the connection list")
    return Instance(cell, name, pins)


def read_netlist(path, cells):
    with open(path) as handle:
        text = handle.read()
    netlist = Netlist()
    for statement in Statements(text):
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            if netlist.top is not None:
                raise NetlistError("the netlist holds more than one module, not a flat netlist")
            netlist.top = statement[1]
        elif head == "endmodule":
            continue
        elif head in PORT_DIRECTIONS:
            declare_ports(netlist, statement)
        elif head in ("wire", "supply0", "supply1", "tri"):
            continue
        elif head == "assign":
            lhs, position = parse_reference(statement, 1)
            if statement[position] != "=":
                raise NetlistError("unparsed assign statement")
            rhs, position = parse_reference(statement, position + 1)
            if position != len(statement) or len(lhs) != len(rhs):
                raise NetlistError("only assigns of nets of equal width are supported")
            for target, source in zip(lhs, rhs):
                if target in netlist.driver:
                    raise NetlistError(f"net {display(target)} has two drivers")
                netlist.driver[target] = ("assign", source)
        else:
            if head not in cells:
                raise NetlistError(f"no cell model for {head}")
            instance = parse_instance(statement)
            netlist.instances[instance.name] = instance
            cell = cells[head]
            for pin, nets in instance.pins.items():
                if pin not in cell.inputs and pin not in cell.outputs:
                    raise NetlistError(f"{display(instance.name)}: {head} has no pin {pin}")
                if pin in cell.outputs:
                    for net in nets:
                        if net in netlist.driver:
                            raise NetlistError(f"net {display(net)} has two drivers")
                        netlist.driver[net] = (instance.name, pin)
    if netlist.top is None:
        raise NetlistError("no module in the netlist")
    return netlist


def declare_ports(netlist, statement):
    direction = statement[0]
    position = 1
    width = None
    while position < len(statement):
        token = statement[position]
        if token == "[":
            close = statement.index("]", position)
            msb, lsb = "".join(statement[position + 1:close]).split(":")
            width = (int(msb), int(lsb))
            position = close + 1
            continue
        if token not in (",", "wire", "reg"):
            name = plain_name(token)
            if width is None:
                netlist.ports[name] = direction
            else:
                low, high = min(width), max(width)
                netlist.port_widths[name] = high - low + 1
                for bit in range(low, high + 1):
                    netlist.ports[f"{name}[{bit}]"] = direction
        position += 1


# -----------------------------------------------------------------------------
# Tracing
# -----------------------------------------------------------------------------

class Chain:
    def __init__(self, port):
        self.port = port
        self.flops = []
        self.inverted = False
        self.source = None
        self.fault = None


def trace_chain(netlist, cells, port_index):
    """Walks back from scan_out[k] through buffers, inverters and scan flops."""
    chain = Chain(port_index)
    net = f"scan_out[{port_index}]"
    seen = set()
    while True:
        if net in seen:
            chain.fault = f"the scan path loops at net {display(net)}"
            return chain
        seen.add(net)
        if netlist.ports.get(net) == "input":
            chain.source = net
            break
        if net.startswith("constant "):
            chain.source = net
            break
        driver = netlist.driver.get(net)
        if driver is None:
            if not net.startswith("unconnected "):
                net = "undriven net " + display(net)
            chain.source = net
            break
        name, pin = driver
        if name == "assign":
            net = pin
            continue
        instance = netlist.instances[name]
        cell = cells[instance.cell]
        stage = cell.single_stage()
        if stage is not None:
            if stage == "not":
                chain.inverted = not chain.inverted
            net = single_net(instance, cell.inputs[0])
        elif cell.is_scan_flop() and pin in ("Q", "Q_N"):
            if pin == "Q_N":
                chain.inverted = not chain.inverted
            chain.flops.append(name)
            net = single_net(instance, "SCD")
        elif not cell.inputs and len(cell.outputs) == 1:
            chain.source = f"tie cell {display(name)}"
            break
        else:
            chain.source = f"{instance.cell} {display(name)}"
            break
    chain.flops.reverse()
    return chain


def single_net(instance, pin):
    nets = instance.pins.get(pin, [])
    if len(nets) != 1:
        return f"unconnected pin {display(instance.name)}/{pin}"
    return nets[0]


def clock_domain(netlist, cells, net, cache):
    """Functional clock port of a clock net, through buffers, gates and the test muxes."""
    path = []
    result = None
    for _ in range(200):
        if net in cache:
            result = cache[net]
            break
        path.append(net)
        if netlist.ports.get(net) == "input":
            result = net
            break
        driver = netlist.driver.get(net)
        if driver is None:
            result = "undriven"
            break
        name, pin = driver
        if name == "assign":
            net = pin
            continue
        instance = netlist.instances[name]
        cell = cells[instance.cell]
        if cell.single_stage() is not None:
            net = single_net(instance, cell.inputs[0])
        elif cell.is_clock_gate():
            net = single_net(instance, "CLK")
        elif cell.is_mux():
            net = single_net(instance, "A0")
        else:
            result = "logic"
            break
    if result is None:
        result = "unknown"
    for step in path:
        cache[step] = result
    return result


# -----------------------------------------------------------------------------
# Stitch report
# -----------------------------------------------------------------------------

def read_report(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 5 and fields[0].isdigit():
                rows[int(fields[0])] = (fields[1], int(fields[2]),
                                        fields[3].replace("\\", ""), fields[4].replace("\\", ""))
    return rows


def compare_report(chains, domains, rows):
    differences = []
    for chain in chains:
        if chain.port not in rows:
            differences.append(f"chain {chain.port} is not in the report")
            continue
        domain, length, first, last = rows[chain.port]
        seen = (domains[chain.port], len(chain.flops),
                display(chain.flops[0]), display(chain.flops[-1]))
        if seen != (domain, length, first, last):
            differences.append(f"chain {chain.port}: report {domain} {length} {first} {last}, "
                               f"netlist {' '.join(str(s) for s in seen)}")
    for index in sorted(set(rows) - {c.port for c in chains}):
        differences.append(f"chain {index} of the report is not in the netlist")
    return differences


# -----------------------------------------------------------------------------
# Outputs
# -----------------------------------------------------------------------------

def sv_list(values):
    return "'{" + ", ".join(values) + "}"


def write_include(path, netlist_path, chains, domains, scan_flops, port_width):
    lengths = (str(len(c.flops)) for c in chains)
    lines = [
        f"// Written by scripts/scan_chains.py from {netlist_path}",
        "",
        f"localparam int    SCAN_PORTS   = {port_width};",
        f"localparam int    CHAIN_COUNT  = {len(chains)};",
        f"localparam int    SCAN_FLOPS   = {scan_flops};",
        f"localparam int    CHAIN_PORT   [CHAIN_COUNT] = {sv_list(str(c.port) for c in chains)};",
        f"localparam int    CHAIN_LENGTH [CHAIN_COUNT] = {sv_list(lengths)};",
        f"localparam bit    CHAIN_INVERTED [CHAIN_COUNT] = "
        f"{sv_list(str(int(c.inverted)) for c in chains)};",
        f"localparam string CHAIN_DOMAIN [CHAIN_COUNT] = "
        f"{sv_list(chr(34) + domains[c.port] + chr(34) for c in chains)};",
        f"localparam string CHAIN_SOURCE [CHAIN_COUNT] = "
        f"{sv_list(chr(34) + c.source + chr(34) for c in chains)};",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_table(path, chains, domains):
    width = max(len(display(chain.flops[0])) for chain in chains) + 2
    with open(path, "w") as handle:
        handle.write(f"{'chain':<6}{'domain':<11}{'flops':>6}  {'inverted':<9}{'source':<14}"
                     f"{'first':<{width}}last\n")
        for chain in chains:
            handle.write(f"{chain.port:<6}{domains[chain.port]:<11}{len(chain.flops):>6}  "
                         f"{'yes' if chain.inverted else 'no':<9}{chain.source:<14}"
                         f"{display(chain.flops[0]):<{width}}{display(chain.flops[-1])}\n")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def extract(netlist_path, cell_paths):
    cells = read_cells(cell_paths)
    netlist = read_netlist(netlist_path, cells)
    width = netlist.port_widths.get("scan_out")
    if width is None or netlist.port_widths.get("scan_in") != width:
        raise NetlistError("scan_in and scan_out are missing or differ in width")
    chains = []
    unused = []
    for port in range(width):
        chain = trace_chain(netlist, cells, port)
        if chain.flops or chain.fault:
            chains.append(chain)
        else:
            unused.append((port, chain.source))
    return cells, netlist, chains, unused


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", action="append", required=True, help="cell model file")
    parser.add_argument("--unscanned", action="append", default=[],
                        help="instance pattern of flops that are left off the chains by design")
    parser.add_argument("--spare", action="append", default=[],
                        help="instance pattern of spare scan flops, which must stay off the chains")
    parser.add_argument("--report", help="stitch report for a cross-check")
    parser.add_argument("--out", required=True, help="folder for the chain table and include")
    arguments = parser.parse_args()

    try:
        cells, netlist, chains, unused = extract(arguments.netlist, arguments.cells)
    except (NetlistError, OSError) as error:
        print(f"FAIL {error}")
        return 1
    except (IndexError, ValueError) as error:
        print(f"FAIL unparsed netlist or cell model text ({error!r})")
        return 1

    faults = []

    # Sequential cells
    scan_flops = set()
    unscanned = []
    latches = []
    for name, instance in netlist.instances.items():
        cell = cells[instance.cell]
        if cell.is_scan_flop():
            scan_flops.add(name)
        elif cell.is_clock_gate():
            continue
        elif cell.is_latch():
            latches.append(name)
        elif cell.is_sequential():
            unscanned.append(name)
    allowed = [n for n in unscanned
               if any(fnmatch.fnmatchcase(display(n), p) for p in arguments.unscanned)]
    for name in sorted(set(unscanned) - set(allowed)):
        faults.append(f"flop {display(name)} ({netlist.instances[name].cell}) has no scan cell")
    for name in sorted(latches):
        faults.append(f"latch {display(name)} ({netlist.instances[name].cell}) is not covered")

    # One chain for every scan flop
    owner = defaultdict(list)
    for chain in chains:
        if chain.fault:
            faults.append(f"chain {chain.port}: {chain.fault}")
        elif not re.match(r"scan_in\[\d+\]$", chain.source):
            faults.append(f"chain {chain.port} starts at {chain.source}, not at a scan input")
        for flop in chain.flops:
            owner[flop].append(chain.port)
    for flop, ports in sorted(owner.items()):
        if len(ports) > 1:
            faults.append(f"flop {display(flop)} is on chains {', '.join(map(str, ports))}")
    spares = {n for n in scan_flops
              if any(fnmatch.fnmatchcase(display(n), p) for p in arguments.spare)}
    for flop in sorted(spares & set(owner)):
        faults.append(f"spare flop {display(flop)} is on chain {owner[flop][0]}")
    if arguments.spare and not spares:
        faults.append(f"no spare flop matches {', '.join(arguments.spare)}")
    missing = sorted(scan_flops - spares - set(owner))
    for flop in missing[:20]:
        faults.append(f"flop {display(flop)} is on no chain")
    if len(missing) > 20:
        faults.append(f"{len(missing) - 20} more flops are on no chain")

    # Clock domain of every chain
    cache = {}
    domains = {}
    for chain in chains:
        names = sorted({clock_domain(netlist, cells,
                                     single_net(netlist.instances[f], "CLK"), cache)
                        for f in chain.flops})
        domains[chain.port] = "+".join(names)

    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        print(f"chain extraction failed with {len(faults)} faults")
        return 1

    os.makedirs(arguments.out, exist_ok=True)
    port_width = netlist.port_widths["scan_out"]
    write_include(os.path.join(arguments.out, "scan_chains.svh"), arguments.netlist,
                  chains, domains, len(scan_flops - spares), port_width)
    write_table(os.path.join(arguments.out, "chains.txt"), chains, domains)

    # Summary
    summary = [f"chains {len(chains)}, scan flops {len(scan_flops - spares)}, spare flops {len(spares)}, "
               f"flops left off by design {len(allowed)}, unused scan port pairs {len(unused)}"]
    for port, source in unused:
        summary.append(f"scan_out[{port}] is driven by {source}")
    inverted = sum(chain.inverted for chain in chains)
    summary.append(f"chains that invert the scan data {inverted}")
    if arguments.report:
        if os.path.exists(arguments.report):
            differences = compare_report(chains, domains, read_report(arguments.report))
            if differences:
                summary.append(f"stitch report differs in {len(differences)} chains:")
                summary.extend("  " + d for d in differences)
            else:
                summary.append("stitch report agrees in the length, domain and end flops "
                               "of every chain")
        else:
            summary.append(f"stitch report {arguments.report} not found, no cross-check")
    with open(os.path.join(arguments.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(summary))

    by_domain = defaultdict(list)
    for chain in chains:
        by_domain[domains[chain.port]].append(len(chain.flops))
    print(f"{'domain':<11}{'chains':>7}{'flops':>7}{'shortest':>10}{'longest':>9}")
    for domain, lengths in sorted(by_domain.items(), key=lambda item: -sum(item[1])):
        print(f"{domain:<11}{len(lengths):>7}{sum(lengths):>7}{min(lengths):>10}{max(lengths):>9}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
