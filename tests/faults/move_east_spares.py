#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# move_east_spares.py
# Fault for a copy: east spare cells moved to the die centre
# -----------------------------------------------------------------------------

import re
import sys

PLACED_DEF = "build/flow/3_place.def"
EAST_MARGIN_UM = 600.0

with open(PLACED_DEF) as stream:
    text = stream.read()

units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
die_east = int(die.group(3))
centre = (int(die.group(1)) + die_east) // 2
east_edge = die_east - EAST_MARGIN_UM * units

PLACEMENT = re.compile(r"^(\s*- spare_\S+ \S+ \+ PLACED \( )(-?\d+)( -?\d+ \) )", re.M)
moved = 0


def move(match):
    global moved
    if int(match.group(2)) < east_edge:
        return match.group(0)
    moved += 1
    return "%s%d%s" % (match.group(1), centre, match.group(3))


text = PLACEMENT.sub(move, text)
if moved == 0:
    sys.exit(f"{PLACED_DEF}: no spare cell within {EAST_MARGIN_UM:.0f} um of the east edge")
with open(PLACED_DEF, "w") as stream:
    stream.write(text)
print(f"{moved} spare cells moved from the east side to x = {centre / units:.1f} um in {PLACED_DEF}")
