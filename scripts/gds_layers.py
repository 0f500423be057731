#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gds_layers.py
# Layers that a GDS must leave free
# -----------------------------------------------------------------------------

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--map", required=True, help="the platform's layer map")
parser.add_argument("--free", required=True, help="layer names the GDS must not draw on, comma separated")
args = parser.parse_args()

# GDS layer numbers of each named layer, from every line of the map that
# names it, pins and labels included
free = args.free.split(",")
numbers = {}
with open(args.map) as handle:
    for line in handle:
        words = line.split()
        if len(words) < 3 or words[0].startswith("#"):
            continue
        for name in free:
            if name in (words[0], words[1].split("/")[0]):
                numbers.setdefault(int(words[-2]), name)
missing = [name for name in free if name not in numbers.values()]
if missing:
    sys.exit("gds_layers: %s not in %s" % (", ".join(missing), args.map))

layout = db.Layout()
layout.read(args.gds)
if len(layout.top_cells()) != 1:
    sys.exit("gds_layers: %s has %d top cells" % (args.gds, len(layout.top_cells())))
top = layout.top_cell()

found = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in numbers:
        continue
    shapes = top.begin_shapes_rec(index)
    count = 0
    while not shapes.at_end():
        count += 1
        shapes.next()
    if count:
        found.append("%d shapes on %s (%d/%d)" % (count, numbers[info.layer], info.layer, info.datatype))

if found:
    sys.exit("gds_layers: %s draws on layers that must stay free: %s" % (args.gds, "; ".join(found)))
print("gds_layers: %s draws nothing on %s" % (top.name, ", ".join(free)))
