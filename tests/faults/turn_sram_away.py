#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# turn_sram_away.py
# Fault for a copy: first table SRAM turned from its channel
# -----------------------------------------------------------------------------

import re
import sys

PLACED_DEF = "build/flow/3_place.def"

# W puts the pins on the east side, facing the channel, and FW on the west
PLACEMENT = re.compile(r"^(\s*- memory_pair\\\[0\\\]\.u_table\.u_sram \S+ \+ FIXED \( -?\d+ -?\d+ \) )W( )", re.M)

with open(PLACED_DEF) as stream:
    text = stream.read()
text, count = PLACEMENT.subn(r"\1FW\2", text)
if count != 1:
    sys.exit(f"{PLACED_DEF}: {count} placements of memory_pair[0].u_table.u_sram in W, 1 expected")
with open(PLACED_DEF, "w") as stream:
    stream.write(text)
print(f"memory_pair[0].u_table.u_sram turned to FW in {PLACED_DEF}")
