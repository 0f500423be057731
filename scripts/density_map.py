#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# density_map.py
# Layer density of the block's GDS by window and by region
# -----------------------------------------------------------------------------

# The figures are a measurement for planning the fill. The kit's density
# rules, run by sign-off, decide.

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--window", type=float, default=800.0)
parser.add_argument("--step", type=float, default=400.0)
parser.add_argument("--tile", type=float, default=100.0)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--macro-prefix", default="RM_IHPSG13")
args = parser.parse_args()

# Layers and limits
# name: (drawing, filler, global minimum, global maximum, window minimum, window maximum)
LAYERS = {
    "Activ":     ((1, 0),   (1, 22),   0.35, 0.55, 0.25, 0.65),
    "GatPoly":   ((5, 0),   (5, 22),   0.15, None, None, None),
    "Metal1":    ((8, 0),   (8, 22),   0.35, 0.60, 0.25, 0.75),
    "Metal2":    ((10, 0),  (10, 22),  0.35, 0.60, 0.25, 0.75),
    "Metal3":    ((30, 0),  (30, 22),  0.35, 0.60, 0.25, 0.75),
    "Metal4":    ((50, 0),  (50, 22),  0.35, 0.60, 0.25, 0.75),
    "Metal5":    ((67, 0),  (67, 22),  0.35, 0.60, 0.25, 0.75),
    "TopMetal1": ((126, 0), (126, 22), 0.25, 0.70, None, None),
}

if abs(args.window / args.tile - round(args.window / args.tile)) > 1e-9 or \
        abs(args.step / args.tile - round(args.step / args.tile)) > 1e-9:
    sys.exit("density_map: window and step must be multiples of the tile")

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
dbu = layout.dbu
chip = top.bbox()
chip_width = chip.width() * dbu
chip_height = chip.height() * dbu

# Regions of the top cell
srams = db.Region()
cells = db.Region()
for inst in top.each_inst():
    if inst.cell.name.startswith(args.macro_prefix):
        srams.insert(inst.bbox())
    else:
        cells.insert(inst.bbox())
srams.merge()
cells.merge()
cells -= srams
if srams.is_empty():
    sys.exit("density_map: no macro named %s* in %s" % (args.macro_prefix, args.gds))
open_area = db.Region(chip) - srams - cells


class Tiles(db.TileOutputReceiver):
    def __init__(self):
        self.values = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.values[(ix, iy)] = obj


# Area of a layer in each tile, by region
def tile_areas(layer_pair):
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = args.threads
    processor.tile_size(args.tile, args.tile)
    processor.tile_origin(chip.left * dbu, chip.bottom * dbu)
    drawing = layout.find_layer(*layer_pair[0])
    filler = layout.find_layer(*layer_pair[1])
    empty = layout.layer()
    processor.input("shapes", layout, top.cell_index(), drawing if drawing is not None else empty)
    processor.input("fillshapes", layout, top.cell_index(), filler if filler is not None else empty)
    processor.input("srams", srams)
    processor.input("cells", cells)
    processor.input("open", open_area)
    receivers = {}
    for part in ("all", "srams", "cells", "open", "fill"):
        receivers[part] = Tiles()
        processor.output("area_" + part, receivers[part])
    processor.queue("var m = (shapes + fillshapes).merged & _tile;"
                    "_output(area_all, to_f(m.area));"
                    "_output(area_srams, to_f((m & srams).area));"
                    "_output(area_cells, to_f((m & cells).area));"
                    "_output(area_open, to_f((m & open).area));"
                    "_output(area_fill, to_f((fillshapes.merged & _tile).area))")
    processor.execute("density")
    return {part: receiver.values for part, receiver in receivers.items()}


def window_origins(length):
    origins = []
    position = 0.0
    while position + args.window <= length + 1e-6:
        origins.append(position)
        position += args.step
    if not origins:
        origins.append(0.0)
    elif origins[-1] + args.window < length - 1e-6:
        origins.append(length - args.window)
    return origins


def window_sum(values, x0, y0):
    total = 0.0
    for (ix, iy), value in values.items():
        tile_x = ix * args.tile
        tile_y = iy * args.tile
        if tile_x + 1e-6 >= x0 and tile_x + args.tile <= x0 + args.window + 1e-6 and \
                tile_y + 1e-6 >= y0 and tile_y + args.tile <= y0 + args.window + 1e-6:
            total += value
    return total


def tile_area_in(x0, y0):
    width = min(args.window, chip_width - x0)
    height = min(args.window, chip_height - y0)
    return width * height


chip_area = chip_width * chip_height
sram_area = srams.area() * dbu * dbu
cell_area = cells.area() * dbu * dbu
open_total = open_area.area() * dbu * dbu

lines = []
lines.append("Density of %s (%s)" % (top.name, args.gds.split("/")[-1]))
lines.append("")
lines.append("Chip %.2f x %.2f um, %.0f um2: SRAMs %.0f um2 (%.1f%%), cell rows %.0f um2 (%.1f%%), open %.0f um2 (%.1f%%)"
             % (chip_width, chip_height, chip_area, sram_area, 100 * sram_area / chip_area,
                cell_area, 100 * cell_area / chip_area, open_total, 100 * open_total / chip_area))
lines.append("Windows %.0f um at a step of %.0f um, flush with the top and right edges" % (args.window, args.step))
lines.append("")
header = "%-10s %8s %8s %8s %8s %8s %8s %8s %-22s %s" % (
    "layer", "global", "min", "max", "in SRAM", "in rows", "in open", "fill", "lowest window", "status")
lines.append(header)
lines.append("-" * len(header))

failing = 0
for name, (drawing, filler, global_min, global_max, window_min, window_max) in LAYERS.items():
    areas = tile_areas((drawing, filler))
    total = sum(areas["all"].values()) * dbu * dbu
    in_srams = sum(areas["srams"].values()) * dbu * dbu
    in_cells = sum(areas["cells"].values()) * dbu * dbu
    in_open = sum(areas["open"].values()) * dbu * dbu
    fill = sum(areas["fill"].values()) * dbu * dbu
    density = total / chip_area

    lowest = None
    highest = None
    for x0 in window_origins(chip_width):
        for y0 in window_origins(chip_height):
            ratio = window_sum(areas["all"], x0, y0) * dbu * dbu / tile_area_in(x0, y0)
            if lowest is None or ratio < lowest[0]:
                lowest = (ratio, x0, y0)
            if highest is None or ratio > highest[0]:
                highest = (ratio, x0, y0)

    misses = []
    if density < global_min:
        misses.append("global below %.0f%%" % (100 * global_min))
    if global_max is not None and density > global_max:
        misses.append("global above %.0f%%" % (100 * global_max))
    if window_min is not None and lowest[0] < window_min:
        misses.append("window below %.0f%%" % (100 * window_min))
    if window_max is not None and highest[0] > window_max:
        misses.append("window above %.0f%%" % (100 * window_max))
    failing += len(misses) > 0
    lines.append("%-10s %7.2f%% %7.0f%% %8s %7.2f%% %7.2f%% %7.2f%% %7.2f%% %5.1f%% at (%4.0f,%4.0f) %s"
                 % (name, 100 * density, 100 * global_min,
                    "-" if global_max is None else "%.0f%%" % (100 * global_max),
                    100 * in_srams / chip_area, 100 * in_cells / chip_area, 100 * in_open / chip_area,
                    100 * fill / chip_area, 100 * lowest[0], lowest[1], lowest[2],
                    "; ".join(misses) if misses else "meets"))
    print(lines[-1], flush=True)

lines.append("")
lines.append("Columns 'in SRAM', 'in rows', 'in open' and 'fill' are shares of the chip area.")
lines.append("%d of %d layers miss a limit" % (failing, len(LAYERS)))

with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("density_map: %d of %d layers miss a limit, written %s" % (failing, len(LAYERS), args.out))
