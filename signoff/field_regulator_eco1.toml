# -----------------------------------------------------------------------------
# field_regulator_eco1.toml
# Sign-off configuration of release 1.2
# -----------------------------------------------------------------------------

# Release 1.2 is a metal-only change of the routed R10. It is judged against
# the same limits as release 1.1, with its own patched RTL and bench.
include = [
    "signoff/field_regulator.limits.toml",
    "signoff/power_sources.toml",
    "signoff/field_regulator_common.toml",
]
name   = "field_regulator_eco1"
design = "$eco/source/design.json"

[vars]
eco = "build/eco"

# -----------------------------------------------------------------------------
# Build products
# -----------------------------------------------------------------------------

[files]
synth = "$eco/synth/field_regulator.v"
def   = "$eco/flow/6_final.def"
gds   = "$eco/flow/results/ihp-sg13g2/field_regulator/base/6_final.gds"

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# make eco-handoff-views copies the LEF abstract and the Liberty views of the
# ECO layout into views/release_1.2, and the views just built must equal
# them. The views of release 1.1 stay in views/.
[[rebuilt]]
committed = "views/release_1.2/*.lef"
built     = "$eco/handoff/*.lef"

[[rebuilt]]
committed = "views/release_1.2/*.lib"
built     = "$eco/handoff/*.lib"

# -----------------------------------------------------------------------------
# Frozen base layers
# -----------------------------------------------------------------------------

# The start is the routed layout of R10 (its DEF), rebuilt by make from
# the sources of release 1.1. Every cell, fill on Activ and GatPoly
# included, stays where R10 placed it, and the clock tree is unchanged.
# The check holds every layer that it names to R10, so layers lists the
# layers that the change keeps: TopMetal1, TopMetal2 and their vias. The
# change itself redraws Metal1 to Metal5 and Via1 to Via4, because the
# router draws each net whose pins change anew, and the nets that the change
# joins (the write data, the trigger event and the register decode) run up
# to Metal5 in R10. Metal fill on those layers is taken out and put back in
# one box around the change.
[frozen]
start  = "build/flow/6_final.def"
keep   = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "metal-only change of release 1.2 on the spare cells of R10"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# -----------------------------------------------------------------------------
# Planted faults of the change's own checks
# -----------------------------------------------------------------------------

# The floorplan check with the spares that are left must refuse the read-back
# term in cluster 14, which leaves registers beyond 250 um of an a22oi
[[fault]]
name    = "eco_read_term_in_cluster_14"
build   = "bash tests/faults/eco_read_cluster_14.sh"
command = "make eco-check-floorplan-built"
says    = "spares: beyond 250 um of a register"
needs   = [
    "build/flow/3_place.def",
    "build/flow/results/ihp-sg13g2/field_regulator/base/1_2_yosys.v",
    "build/eco/flow/reports/ihp-sg13g2/field_regulator/base/used_spares.txt",
]
