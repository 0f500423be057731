#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# fill_layers.py
# Metal fill rules up to the block's top layer
# -----------------------------------------------------------------------------

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--rules", required=True, help="the platform's fill rules")
parser.add_argument("--top-layer", required=True, help="highest layer that gets fill")
parser.add_argument("--order", required=True, help="metal layers from the lowest up, comma separated")
parser.add_argument("--out", required=True)
args = parser.parse_args()

order = args.order.split(",")
if args.top_layer not in order:
    sys.exit("fill_layers: %s is not among %s" % (args.top_layer, order))
allowed = order[: order.index(args.top_layer) + 1]

with open(args.rules) as handle:
    rules = json.load(handle)

layers = rules.get("layers")
if not layers:
    sys.exit("fill_layers: no layers in %s" % args.rules)
unknown = [name for name in layers if name not in order]
if unknown:
    sys.exit("fill_layers: layers %s are not in the given order" % unknown)

rules["layers"] = {name: value for name, value in layers.items() if name in allowed}
dropped = sorted(set(layers) - set(rules["layers"]))

with open(args.out, "w") as handle:
    json.dump(rules, handle, indent=2)
print("fill_layers: fill on %s, none on %s" % (", ".join(rules["layers"]), ", ".join(dropped) or "no layer"))
