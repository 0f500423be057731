#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan.py
# Placed design and layout settings against the floorplan targets
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

DIE_WIDTH = 2559.84
DIE_HEIGHT = 1598.94
OUTLINE_TOLERANCE = 0.005
MAX_UTILIZATION = 0.58
CHANNEL_WIDTH = 100.0
PAIR_GAP = 30.0
SPACING_TOLERANCE = 0.1
MAX_CHAINS = 32
MAX_CHAIN_LENGTH = 300
TOP_SIGNAL_LAYER = "Metal5"
GRID_LAYER = "TopMetal1"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

# Spare cells: gates of each cluster, the flop kind and the tie cells
SPARE_PREFIX = "spare_"

# Spare cells that a metal-only change has taken into the logic
USED_SPARES = set()


def is_spare(name):
    return name.startswith(SPARE_PREFIX) and name not in USED_SPARES
SPARE_GATES = {
    "sg13g2_inv_1": 2,
    "sg13g2_nand2_1": 2,
    "sg13g2_nor2_1": 2,
    "sg13g2_a22oi_1": 1,
    "sg13g2_o21ai_1": 1,
    "sg13g2_a21oi_1": 1,
    "sg13g2_xnor2_1": 1,
    "sg13g2_buf_2": 1,
}
SPARE_FLOP = "sg13g2_sdfrbpq_1"
SPARE_FLOPS_PER_CLUSTER = 2
SPARE_TIE_LOW = ("sg13g2_tielo", "L_LO")
SPARE_TIE_HIGH = ("sg13g2_tiehi", "L_HI")
SPARE_HIGH_PINS = {"RESET_B"}
SPARE_AREA_SHARE = (0.01, 0.02)
SPARE_DISTANCE = 250.0

CLOCK_PORTS = {"clk_core", "clk_dac", "clk_adc", "hclk", "scan_clk"}
SCAN_CLOCK = "scan_clk"

# Interface of each port by name, and its edge
EDGES = [
    (r"^(adc_.*|rst_adc_n|clk_adc)$", "west"),
    (r"^(dac_.*|rst_dac_n|clk_dac)$", "east"),
    (r"^(ahb_.*|hresetn|hclk)$", "south"),
    (r"^(trig_.*|irq|rst_core_n|clk_core)$", "south"),
    (r"^(test_mode|scan_en|test_domain.*|scan_in.*|scan_out.*|scan_clk)$", "south"),
]

# Turned orientations in DEF: pin edge of the unturned macro (y = 0) maps to
# this side, and the position along the pin edge maps to the height
TURNED = {"W": "east", "FW": "west", "E": "west", "FE": "east"}

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


passes = []


def ok(message):
    passes.append(message)
    print("ok   " + message)


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"size": (0.0, 0.0), "pins": {}}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": "", "use": "SIGNAL", "rect": None}
                master["pins"][words[1]] = pin
            elif pin is None:
                continue
            elif words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "RECT" and pin["rect"] is None:
                pin["rect"] = tuple(float(w) for w in words[1:5])
            elif words[0] == "END" and words[1:] == [pin["name"]]:
                pin = None
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [], "special_layers": set()}
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        design["rows"].append((x / units, y / units, (x + count_x * step_x) / units, y / units))

    def section(name):
        found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return found.group(1) if found else ""

    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"- (\S+) (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", rest)
        design["components"][name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
            "halo": [int(v) / units for v in halo.groups()] if halo else None,
        }

    for entry in section("PINS").split(";"):
        match = re.search(r"- (\S+) \+ NET (\S+)", entry)
        if not match:
            continue
        layers = re.findall(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        design["pins"][match.group(1)] = {
            "net": match.group(2),
            "layers": set(layers),
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None,
        }

    for entry in section("NETS").split(";\n"):
        match = re.search(r"- (\S+)", entry)
        if not match:
            continue
        connections = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
        design["nets"][match.group(1)] = connections
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", entry):
            design.setdefault("signal_layers", set()).add(layer)

    for match in re.finditer(r"- PLACEMENT([^;]*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section("BLOCKAGES")):
        kind = match.group(1)
        box = [int(v) / units for v in match.groups()[1:]]
        design["blockages"].append((kind, box))

    for match in re.finditer(r"(?:ROUTED|NEW) (\S+) \d+", section("SPECIALNETS")):
        design["special_layers"].add(match.group(1))
    return design


def read_netlist_area(path, masters):
    area = 0.0
    macro_area = 0.0
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(")
    for line in open(path):
        match = pattern.match(line)
        if match and match.group(1) in masters:
            width, height = masters[match.group(1)]["size"]
            if match.group(1).startswith("RM_"):
                macro_area += width * height
            else:
                area += width * height
    return area, macro_area


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def check_outline(design, cell_area, macro_area):
    x1, y1, x2, y2 = design["die"]
    width, height = x2 - x1, y2 - y1
    if abs(width - DIE_WIDTH) <= OUTLINE_TOLERANCE and abs(height - DIE_HEIGHT) <= OUTLINE_TOLERANCE:
        ok("outline %.2f x %.2f um, %.0f um2, %.3f:1, the frozen die" % (width, height, width * height, width / height))
    else:
        fail("outline %.2f x %.2f um, not the frozen die of %.2f x %.2f um" % (width, height, DIE_WIDTH, DIE_HEIGHT))

    rows = design["rows"]
    if not rows:
        fail("no rows, so no core")
        return None
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + row_height(design))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (cell_area + macro_area) / core_area
    figures = "(cells %.0f um2, macros %.0f um2, core %.0f um2)" % (cell_area, macro_area, core_area)
    if utilization <= MAX_UTILIZATION:
        ok("utilization at the floorplan %.2f%% of the frozen core %s" % (100 * utilization, figures))
    else:
        fail("utilization at the floorplan %.2f%% of the frozen core, over %.0f%% %s"
             % (100 * utilization, 100 * MAX_UTILIZATION, figures))
    return core


def row_height(design):
    ys = sorted(set(r[1] for r in design["rows"]))
    steps = [b - a for a, b in zip(ys, ys[1:]) if b > a]
    return min(steps) if steps else 0.0


def check_macros(design, masters, core):
    macros = [(name, c) for name, c in design["components"].items()
              if masters.get(c["master"], {}).get("size", (0, 0))[0] > 100]
    if len(macros) != 8:
        fail("%d macros, not 8" % len(macros))
        return
    macros.sort(key=lambda item: item[1]["x"])
    for name, component in macros:
        width, height = masters[component["master"]]["size"]
        side = TURNED.get(component["orient"])
        top = component["y"] + width
        problems = []
        if component["status"] != "FIXED":
            problems.append("not fixed")
        if side is None:
            problems.append("not turned (%s)" % component["orient"])
        if abs(top - core[3]) > 0.01:
            problems.append("top at %.2f, core top at %.2f" % (top, core[3]))
        if component["x"] < core[0] - 0.01 or component["x"] + height > core[2] + 0.01 or component["y"] < core[1] - 0.01:
            problems.append("outside the core")
        if component["halo"] is None or min(component["halo"]) < 10:
            problems.append("halo %s" % component["halo"])
        component["side"] = side
        component["right"] = component["x"] + height
        if problems:
            fail("macro %s: %s" % (name, ", ".join(problems)))

    # Facing pairs, table west with pins east, record east with pins west
    for pair in range(4):
        (west_name, west), (east_name, east) = macros[2 * pair], macros[2 * pair + 1]
        channel = east["x"] - west["right"]
        problems = []
        if west["side"] != "east" or east["side"] != "west":
            problems.append("pins face %s and %s" % (west["side"], east["side"]))
        if re.search(r"record|err", west_name, re.I) or not re.search(r"record|err", east_name, re.I):
            problems.append("table and record swapped")
        if abs(channel - CHANNEL_WIDTH) > CHANNEL_WIDTH * SPACING_TOLERANCE:
            problems.append("channel %.1f um" % channel)
        blocked = [b for kind, b in design["blockages"]
                   if b[0] >= west["right"] - 0.01 and b[2] <= east["x"] + 0.01 and b[3] > west["y"]]
        if not blocked:
            problems.append("no blockage in the channel")
        if pair < 3:
            gap = macros[2 * pair + 2][1]["x"] - east["right"]
            if abs(gap - PAIR_GAP) > PAIR_GAP * SPACING_TOLERANCE:
                problems.append("gap to the next pair %.1f um" % gap)
        if problems:
            fail("pair %d (%s, %s): %s" % (pair, west_name, east_name, ", ".join(problems)))
        else:
            ok("pair %d: pins face a %.1f um channel with its blockage" % (pair, channel))

    # No cell in a halo
    inside = 0
    for name, component in design["components"].items():
        if component["x"] is None or component["master"] not in masters:
            continue
        cell_width, cell_height = masters[component["master"]]["size"]
        if cell_width > 100:
            continue
        for _, macro in macros:
            halo = macro["halo"] or [0, 0, 0, 0]
            width, height = masters[macro["master"]]["size"]
            if (component["x"] < macro["x"] + height + halo[2] and component["x"] + cell_width > macro["x"] - halo[0]
                    and component["y"] < macro["y"] + width + halo[3] and component["y"] + cell_height > macro["y"] - halo[1]):
                inside += 1
    if inside:
        fail("%d cells inside macro halos" % inside)
    else:
        ok("no cell inside a macro halo")


def check_pins(design):
    x1, y1, x2, y2 = design["die"]
    sides = {}
    for name, pin in design["pins"].items():
        if pin["x"] is None:
            continue
        distances = {"west": pin["x"] - x1, "east": x2 - pin["x"], "south": pin["y"] - y1, "north": y2 - pin["y"]}
        sides[name] = min(distances, key=distances.get)

    wrong = []
    for name, side in sides.items():
        if name in ("VDD", "VSS"):
            continue
        for pattern, edge in EDGES:
            if re.match(pattern, name.replace("\\", "")):
                if side != edge:
                    wrong.append("%s on %s" % (name, side))
                break
        else:
            wrong.append("%s belongs to no interface" % name)
    if wrong:
        fail("pin sides: " + ", ".join(wrong[:10]))
    else:
        ok("%d pins on the edges of their interfaces" % len(sides))

    # Clock pins at the middle of their spans
    def span(pattern, axis):
        values = [pin[axis] for name, pin in design["pins"].items() if re.match(pattern, name)]
        return (min(values) + max(values)) / 2, (max(values) - min(values)) / max(1, len(values) - 1)

    for clock, pattern, axis in (("clk_adc", r"^(adc_|rst_adc_n|clk_adc)", "y"),
                                 ("clk_dac", r"^(dac_|rst_dac_n|clk_dac)", "y")):
        middle, pitch = span(pattern, axis)
        if clock in design["pins"] and abs(design["pins"][clock][axis] - middle) <= 1.5 * pitch:
            ok("%s at the middle of its span" % clock)
        else:
            fail("%s is not at the middle of its span" % clock)
    if "clk_core" in design["pins"] and abs(design["pins"]["clk_core"]["x"] - (x1 + x2) / 2) <= 10:
        ok("clk_core at the middle of the south edge")
    else:
        fail("clk_core is not at the middle of the south edge")

    # DAC bits in cavity order, south to north
    bits = sorted((int(m.group(1)), pin["y"]) for name, pin in design["pins"].items()
                  for m in [re.match(r"^dac_data\\?\[(\d+)\\?\]$", name)] if m)
    if bits and all(a[1] < b[1] for a, b in zip(bits, bits[1:])):
        ok("DAC pins in cavity order")
    else:
        fail("DAC pins are not in cavity order")

    supply = [name for name in ("VDD", "VSS") if design["pins"].get(name, {}).get("layers") != {GRID_LAYER}]
    if supply:
        fail("supply pins not on %s alone: %s" % (GRID_LAYER, supply))
    else:
        ok("supply pins on %s" % GRID_LAYER)


def check_layers(design, settings):
    problems = []
    if settings.get("MAX_ROUTING_LAYER") != TOP_SIGNAL_LAYER:
        problems.append("MAX_ROUTING_LAYER is %s" % settings.get("MAX_ROUTING_LAYER"))
    allowed = set(SIGNAL_LAYERS)
    signal = design.get("signal_layers", set()) - allowed
    if signal:
        problems.append("signal wires on %s" % sorted(signal))
    pins = set(l for name, pin in design["pins"].items() if name not in ("VDD", "VSS") for l in pin["layers"]) - allowed
    if pins:
        problems.append("signal pins on %s" % sorted(pins))
    grid = design["special_layers"] - allowed - {GRID_LAYER}
    if grid:
        problems.append("grid on %s" % sorted(grid))
    if GRID_LAYER not in design["special_layers"]:
        problems.append("no grid on %s" % GRID_LAYER)
    if problems:
        fail("layers: " + ", ".join(problems))
    else:
        ok("signals up to %s, %s for the grid only" % (TOP_SIGNAL_LAYER, GRID_LAYER))


class Connections:
    """Pins, drivers and loads of the placed netlist, and the clock ports
    behind each clock net"""

    def __init__(self, design, masters):
        self.components = design["components"]
        self.masters = masters
        self.pin_net = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.clock_cache = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                if inst == "PIN":
                    self.pin_net[pin] = net
                    continue
                self.pin_net[(inst, pin)] = net
                if self.master_pins(inst).get(pin, {}).get("direction") == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
            for inst, pin in connections:
                if inst == "PIN" and net not in self.driver:
                    self.driver[net] = ("PIN", pin)

    def master_pins(self, inst):
        return self.masters.get(self.components.get(inst, {}).get("master"), {}).get("pins", {})

    def is_buffer(self, inst):
        return re.match(r"sg13g2_(buf|dlygate)", self.components[inst]["master"]) is not None

    def is_sequential(self, inst):
        return re.match(r"sg13g2_(s?df|dl|lgcp|slgcp)|RM_", self.components[inst]["master"]) is not None

    def clock_ports(self, net, depth=0):
        if net in self.clock_cache:
            return self.clock_cache[net]
        self.clock_cache[net] = set()
        found = set()
        source = self.driver.get(net)
        if source and source[0] == "PIN":
            found = {source[1]} & CLOCK_PORTS
        elif source and depth < 40:
            inst = source[0]
            pins = self.master_pins(inst)
            clocked = [p for p, info in pins.items() if info["use"] == "CLOCK" and info["direction"] == "INPUT"]
            if self.is_sequential(inst) and not re.match(r"sg13g2_s?lgcp", self.components[inst]["master"]):
                found = set()
            else:
                inputs = clocked or [p for p, info in pins.items() if info["direction"] == "INPUT"]
                for pin in inputs:
                    if (inst, pin) in self.pin_net:
                        found |= self.clock_ports(self.pin_net[(inst, pin)], depth + 1)
        self.clock_cache[net] = found
        return found

    def domain(self, inst):
        ports = self.clock_ports(self.pin_net.get((inst, "CLK"), ""))
        functional = ports - {SCAN_CLOCK}
        return next(iter(functional)) if len(functional) == 1 and SCAN_CLOCK in ports else None


def check_chains(design, masters, connections):
    components = design["components"]
    pin_net = connections.pin_net
    loads = connections.loads
    driver = connections.driver
    master_pins = connections.master_pins
    is_buffer = connections.is_buffer
    is_sequential = connections.is_sequential
    domain = connections.domain

    def through_buffers(net):
        # Loads of a net, looking through buffers
        found = []
        stack = [net]
        while stack:
            current = stack.pop()
            for inst, pin in loads.get(current, []):
                if is_buffer(inst):
                    output = [p for p, info in master_pins(inst).items() if info["direction"] == "OUTPUT"][0]
                    stack.append(pin_net.get((inst, output)))
                else:
                    found.append((inst, pin))
            for name, pin_info in design["pins"].items():
                if pin_info["net"] == current and name.startswith("scan_out"):
                    found.append(("PIN", name))
        return found

    def data_source(inst):
        net = pin_net.get((inst, "D"))
        for _ in range(8):
            source = driver.get(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return "port"
            if not is_buffer(source[0]):
                return source[0]
            net = pin_net.get((source[0], "A"))
        return None

    # Spare flops stay off the chains, which check_spares confirms
    scan_flops = [name for name, c in components.items()
                  if "SCD" in masters.get(c["master"], {}).get("pins", {}) and not name.startswith(SPARE_PREFIX)]
    stitched = [name for name in scan_flops if (name, "SCD") in pin_net]
    if not stitched:
        fail("chains: %d scan flops, none stitched" % len(scan_flops))
        return

    chains = []
    problems = []
    seen = set()
    inputs = sorted((int(m.group(1)), name) for name in design["pins"] for m in [re.match(r"^scan_in\\?\[(\d+)\\?\]$", name)] if m)
    for index, port in inputs:
        reached = through_buffers(design["pins"][port]["net"])
        flops = [inst for inst, pin in reached if pin == "SCD"]
        if not flops:
            continue
        chain = []
        current = flops[0]
        while True:
            if current in seen:
                problems.append("scan_in[%d] runs into flop %s twice" % (index, current))
                break
            seen.add(current)
            chain.append(current)
            following = through_buffers(pin_net.get((current, "Q")))
            next_flops = [inst for inst, pin in following if pin == "SCD"]
            outputs = [pin for inst, pin in following if inst == "PIN"]
            if len(next_flops) == 1:
                current = next_flops[0]
            elif outputs:
                if outputs[0].replace("\\", "") != "scan_out[%d]" % index:
                    problems.append("scan_in[%d] ends at %s" % (index, outputs[0]))
                break
            else:
                problems.append("scan_in[%d] breaks after %s" % (index, current))
                break
        chains.append((index, chain))

    lengths = [len(chain) for _, chain in chains]
    if len(chains) > MAX_CHAINS:
        problems.append("%d chains" % len(chains))
    if max(lengths) > MAX_CHAIN_LENGTH:
        problems.append("a chain of %d flops" % max(lengths))
    if sum(lengths) != len(scan_flops):
        problems.append("%d of %d scan flops in chains" % (sum(lengths), len(scan_flops)))
    per_domain = defaultdict(int)
    for index, chain in chains:
        domains = set(domain(inst) for inst in chain)
        if len(domains) != 1 or None in domains:
            problems.append("chain %d spans clocks %s" % (index, sorted(str(d) for d in domains)))
            continue
        chain_domain = domains.pop()
        per_domain[chain_domain] += 1
        source = data_source(chain[-1])
        if source == "port" or (source and is_sequential(source) and source in components
                                and ("SCD" not in master_pins(source) or domain(source) != chain_domain)):
            problems.append("chain %d ends on a synchronizer first stage %s" % (index, chain[-1]))
    if problems:
        fail("chains: " + "; ".join(problems[:10]))
    else:
        ok("%d chains of %d to %d flops, one clock each: %s" % (
            len(chains), min(lengths), max(lengths), ", ".join("%s %d" % item for item in sorted(per_domain.items()))))

    # Every clock gate with a test enable opens in shift, so its flops shift.
    # The scan enable tree starts at scan_en AND test_mode.
    def enable_source(net, depth=0):
        for _ in range(16):
            source = driver.get(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            if re.match(r"sg13g2_and2_", components[source[0]]["master"]) and depth == 0:
                inputs = sorted(str(enable_source(pin_net.get((source[0], pin)), 1)) for pin in ("A", "B"))
                return "scan_en&test_mode" if inputs == ["scan_en", "test_mode"] else source[0]
            if not is_buffer(source[0]):
                return source[0]
            net = pin_net.get((source[0], "A"))
        return None

    gates = [name for name, c in components.items() if "SCE" in master_pins(name) and "GCLK" in master_pins(name)]
    loose = [name for name in gates if enable_source(pin_net.get((name, "SCE"))) != "scan_en&test_mode"]
    if loose:
        fail("clock gates: %d of %d test enables not driven by scan_en and test_mode, such as %s" % (len(loose), len(gates), loose[0]))
    else:
        ok("clock gates: all %d test enables driven by scan_en and test_mode" % len(gates))

    # Scan flops shift only in test mode
    flops_se = [name for name in scan_flops if "SCE" in master_pins(name)]
    loose = [name for name in flops_se if enable_source(pin_net.get((name, "SCE"))) != "scan_en&test_mode"]
    if loose:
        fail("scan enables: %d of %d scan flops not driven by scan_en and test_mode, such as %s" % (len(loose), len(flops_se), loose[0]))
    else:
        ok("scan enables: all %d scan flops driven by scan_en and test_mode" % len(flops_se))


def centre(component, masters):
    width, height = masters.get(component["master"], {}).get("size", (0.0, 0.0))
    return component["x"] + width / 2, component["y"] + height / 2


def check_spares(design, masters, connections, cell_area):
    components = design["components"]
    spares = {name: c for name, c in components.items() if is_spare(name)}
    if not spares:
        fail("spares: no cell named %s*" % SPARE_PREFIX)
        return
    clusters = sorted(set(re.match(r"(%sc\d+)_" % SPARE_PREFIX, name).group(1) for name in spares
                          if re.match(r"%sc\d+_" % SPARE_PREFIX, name)))
    ties = {SPARE_TIE_LOW[0], SPARE_TIE_HIGH[0]}

    # Kinds and counts, less those that a change has taken
    counts = defaultdict(int)
    for component in spares.values():
        counts[component["master"]] += 1
    taken = defaultdict(int)
    for name in USED_SPARES:
        if name not in components:
            fail("spares: used spare %s is not in the layout" % name)
            return
        taken[components[name]["master"]] += 1
    problems = []
    for master, per_cluster in SPARE_GATES.items():
        expected = per_cluster * len(clusters) - taken[master]
        if counts[master] != expected:
            problems.append("%d %s, %d expected" % (counts[master], master, expected))
    expected = SPARE_FLOPS_PER_CLUSTER * len(clusters) - taken[SPARE_FLOP]
    if counts[SPARE_FLOP] < expected:
        problems.append("%d %s, at least %d expected" % (counts[SPARE_FLOP], SPARE_FLOP, expected))
    others = sorted(set(counts) - set(SPARE_GATES) - {SPARE_FLOP} - ties)
    if others:
        problems.append("kinds outside the mix: %s" % ", ".join(others))
    unplaced = [name for name, c in spares.items() if c["x"] is None]
    if unplaced:
        problems.append("%d unplaced, such as %s" % (len(unplaced), unplaced[0]))
    if problems:
        fail("spares: " + "; ".join(problems))
        return
    ok("spares: %d clusters, %s" % (len(clusters), ", ".join(
        "%s %d" % (master.replace("sg13g2_", ""), counts[master])
        for master in list(SPARE_GATES) + [SPARE_FLOP] + sorted(ties))))

    # Area share against the synthesized cell area
    area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1] for c in spares.values())
    share = area / cell_area
    if SPARE_AREA_SHARE[0] <= share <= SPARE_AREA_SHARE[1]:
        ok("spares: %.0f um2 with their tie cells, %.2f%% of the synthesized cell area" % (area, 100 * share))
    else:
        fail("spares: %.0f um2, %.2f%% of the synthesized cell area, outside %.0f%% to %.0f%%"
             % (area, 100 * share, 100 * SPARE_AREA_SHARE[0], 100 * SPARE_AREA_SHARE[1]))

    # Inputs on the spares' own tie cells, outputs open, flops on a clock root
    untied = []
    driven = []
    unclocked = []
    spare_flops = defaultdict(list)
    for name, component in spares.items():
        if component["master"] in ties:
            continue
        for pin, info in connections.master_pins(name).items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = connections.pin_net.get((name, pin))
            if info["direction"] == "OUTPUT":
                if net is not None and (connections.loads.get(net) or
                                        any(p["net"] == net for p in design["pins"].values())):
                    driven.append("%s/%s" % (name, pin))
            elif pin == "CLK":
                continue
            else:
                wanted = SPARE_TIE_HIGH if pin in SPARE_HIGH_PINS else SPARE_TIE_LOW
                source = connections.driver.get(net)
                if (source is None or not source[0].startswith(SPARE_PREFIX)
                        or components[source[0]]["master"] != wanted[0] or source[1] != wanted[1]):
                    untied.append("%s/%s" % (name, pin))
        if component["master"] == SPARE_FLOP:
            domain = connections.domain(name)
            if domain is None:
                unclocked.append(name)
            else:
                spare_flops[domain].append(centre(component, masters))
    flops = sum(len(positions) for positions in spare_flops.values())
    if untied:
        fail("spares: %d inputs not on a spare tie cell, such as %s" % (len(untied), ", ".join(untied[:3])))
    else:
        ok("spares: every input on a spare tie cell, scan data and enable of the flops included")
    if driven:
        fail("spares: %d outputs drive a load, such as %s" % (len(driven), ", ".join(driven[:3])))
    else:
        ok("spares: every output open")
    if unclocked:
        fail("spares: %d flops on no single clock root, such as %s" % (len(unclocked), unclocked[0]))
    else:
        ok("spares: %d flops off the chains, clocked at their roots: %s" % (
            flops, ", ".join("%s %d" % (d, len(p)) for d, p in sorted(spare_flops.items()))))

    # Longest wire from a register to the nearest spare of each kind, a
    # spare flop counting only for registers of its own domain
    positions = defaultdict(list)
    for component in spares.values():
        if component["master"] in SPARE_GATES:
            positions[component["master"]].append(centre(component, masters))
    registers = defaultdict(list)
    for name, component in components.items():
        if (is_spare(name) or component["x"] is None
                or not re.match(r"sg13g2_s?df", component["master"])):
            continue
        ports = connections.clock_ports(connections.pin_net.get((name, "CLK"), "")) - {SCAN_CLOCK}
        registers[next(iter(ports)) if len(ports) == 1 else "unknown"].append(centre(component, masters))

    def farthest(points, spares_of_kind):
        if not spares_of_kind:
            return float("inf")
        return max(min(abs(x - sx) + abs(y - sy) for sx, sy in spares_of_kind) for x, y in points)

    kinds = list(SPARE_GATES) + [SPARE_FLOP]
    print("     %-10s %9s  %s" % ("domain", "registers", "  ".join("%8s" % k.replace("sg13g2_", "")[:8] for k in kinds)))
    worst = 0.0
    over = []
    for domain, points in sorted(registers.items()):
        row = [farthest(points, positions[kind]) for kind in SPARE_GATES]
        row.append(farthest(points, spare_flops.get(domain, [])))
        print("     %-10s %9d  %s" % (domain, len(points), "  ".join("%8.1f" % d for d in row)))
        for kind, distance in zip(kinds, row):
            worst = max(worst, distance)
            if distance > SPARE_DISTANCE or domain == "unknown":
                over.append("%s %s %.1f um" % (domain, kind.replace("sg13g2_", ""), distance))
    if over:
        fail("spares: beyond %.0f um of a register, or a register of no domain: %s"
             % (SPARE_DISTANCE, ", ".join(over[:6])))
    else:
        ok("spares: every register within %.1f um of a spare of each kind, limit %.0f um" % (worst, SPARE_DISTANCE))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check a placed design against the floorplan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist, before scan and repair")
    parser.add_argument("--config", required=True, help="layout settings")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--stage", choices=["floorplan", "place"], default="place")
    parser.add_argument("--used-spares", help="file of the spare cells that a change has taken, one name a line")
    args = parser.parse_args()

    if args.used_spares:
        with open(args.used_spares) as handle:
            USED_SPARES.update(line.split()[0] for line in handle if line.strip())
        if not USED_SPARES:
            fail("spares: %s names no spare cell" % args.used_spares)

    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    settings = read_settings(args.config)
    cell_area, macro_area = read_netlist_area(args.netlist, masters)

    core = check_outline(design, cell_area, macro_area)
    if core:
        check_macros(design, masters, core)
    check_pins(design)
    check_layers(design, settings)
    if args.stage == "place":
        connections = Connections(design, masters)
        check_chains(design, masters, connections)
        check_spares(design, masters, connections, cell_area)

    print("%d passed, %d failed" % (len(passes), len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
