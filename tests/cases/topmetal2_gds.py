#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# topmetal2_gds.py
# Bad input for the free-layer check: one TopMetal2 strap
# -----------------------------------------------------------------------------

import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
args = parser.parse_args()

# A 10 um strap on TopMetal2 (134/0 in the kit's layer map) over a TopMetal1 one
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("field_regulator")
top.shapes(layout.layer(126, 0)).insert(db.Box(0, 0, 10000, 100000))
top.shapes(layout.layer(134, 0)).insert(db.Box(0, 0, 100000, 10000))
layout.write(args.out)
