#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# fill_layers.py
# Metal fill rules of the block
# -----------------------------------------------------------------------------

# The numbers are the block's own, derived in the specification (metal
# fill). Each layer is filled with squares from the largest size down, so
# that the narrow gaps between routes take the small ones.

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--space-to-wires", type=float, default=None,
                    help="one clearance from fill to drawn shapes for every layer, um")
parser.add_argument("--out", required=True)
args = parser.parse_args()

FILL_DATATYPE = 22

# Layer table
#                 GDS    sizes, um                between fills, um   to drawn shapes, um
LAYERS = {
    "Metal1":    (8,   [5.0, 3.0, 2.0, 1.0],      0.45,               0.45),
    "Metal2":    (10,  [5.0, 3.0, 2.0, 1.0],      0.45,               0.45),
    "Metal3":    (30,  [5.0, 3.0, 2.0, 1.0],      0.45,               0.45),
    "Metal4":    (50,  [5.0, 3.0, 2.0, 1.0],      0.50,               1.00),
    "Metal5":    (67,  [5.0, 3.0, 2.0, 1.0],      0.50,               1.00),
}

rules = {"layers": {}, "outline": {"layer": 39, "datatype": 4}}
for name, (gds_layer, sizes, space_to_fill, space_to_wires) in LAYERS.items():
    if args.space_to_wires is not None:
        space_to_wires = args.space_to_wires
    rules["layers"][name] = {
        "layer": gds_layer,
        "datatype": 0,
        "name": name,
        "space_to_outline": 0,
        "non-opc": {
            "datatype": FILL_DATATYPE,
            "width": sizes,
            "height": sizes,
            "space_to_fill": space_to_fill,
            "space_to_non_fill": space_to_wires,
        },
    }

with open(args.out, "w") as handle:
    json.dump(rules, handle, indent=2)
print("fill_layers: fill on %s" % ", ".join(LAYERS))
