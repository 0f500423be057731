# -----------------------------------------------------------------------------
# field_regulator.toml
# Sign-off configuration of the field regulator, 120 MHz grade
# -----------------------------------------------------------------------------

# The feed points of the IR check are generated from the routed grid (make
# power-sources) and stand under the chip top's TopMetal2 straps. Decks,
# scan, crossings and allowances are those of every release and grade, and
# stand in the common file. The 135 MHz grade signs off the same layout in
# field_regulator_135.toml.
include = [
    "signoff/field_regulator.limits.toml",
    "signoff/power_sources.toml",
    "signoff/field_regulator_common.toml",
]
design = "design.json"

# -----------------------------------------------------------------------------
# Timing modes of the 120 MHz grade, functional first
# -----------------------------------------------------------------------------

# Each mode reads the table of grade_120.sdc

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { SPEED_GRADE = "120" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { SPEED_GRADE = "120" }

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]
vars = { SPEED_GRADE = "120" }

# The functional clocks keep running in shift mode, where they clock only the
# OCC pulse generators. They are held to the grade's functional period and
# uncertainty there as well.
[[timing.clock]]
name           = ["clk_core"]
modes          = ["shift"]
period_ns      = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["clk_dac"]
modes          = ["shift"]
period_ns      = 5.303
uncertainty_ns = [0.05, 0.16]

# -----------------------------------------------------------------------------
# Build products
# -----------------------------------------------------------------------------

[files]
synth = "build/synth/field_regulator.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/results/ihp-sg13g2/field_regulator/base/6_final.gds"

# -----------------------------------------------------------------------------
# Goals of release 2.0
# -----------------------------------------------------------------------------

# Power at the workload, 20% below the 51.66 mW of release 1.2
[[goal]]
figure = "power_mw"
max    = 41.3

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# make handoff-views copies the LEF abstract of the routed block into views/,
# and the Liberty and SDC views of each grade into views/120 and views/135;
# the views just built for this grade must equal them
[[rebuilt]]
committed = "views/*.lef"
built     = "build/handoff/120/*.lef"

[[rebuilt]]
committed = "views/120/*.lib"
built     = "build/handoff/120/*.lib"

[[rebuilt]]
committed = "views/120/*.sdc"
built     = "build/handoff/120/*.sdc"

# -----------------------------------------------------------------------------
# Planted faults, one for each failing variant of the project's checks
# -----------------------------------------------------------------------------

# Each command runs in a copy whose build holds only the small files and those
# named in needs, so none of them may remake the layout. The simulator gets one
# thread, because the faults are planted side by side.
[[fault]]
name    = "occ_three_pulses"
patch   = "tests/occ/occ_three_pulses.patch"
command = "make occ-sim SIM_THREADS=1"
says    = "OCC gave 3 pulses"

[[fault]]
name    = "read_data_without_reset"
patch   = "tests/xcheck/rdata_no_reset.patch"
command = "make xcheck SIM_THREADS=1"
says    = "FAIL ahb_rdata unknown"

[[fault]]
name    = "swapped_scan_inputs"
build   = "bash tests/faults/swap_scan_inputs.sh"
command = "make scan-sim SCAN_CORNERS=fast SIM_THREADS=1"
says    = "FAIL chain 3: scan_in[17] is seen after"
needs   = [
    "build/flow/results/ihp-sg13g2/field_regulator/base/6_final.v",
    "build/flow/results/ihp-sg13g2/field_regulator/base/6_final.odb",
    "build/scan/delays/fast.sdf",
]

[[fault]]
name    = "raised_hold_limit"
build   = "bash tests/faults/raise_hold_limit.sh"
command = "make scan-sim SCAN_CORNERS=fast SIM_THREADS=1"
says    = "FAIL chain 9: no scan input is seen at any delay"
needs   = [
    "build/flow/results/ihp-sg13g2/field_regulator/base/6_final.v",
    "build/flow/results/ihp-sg13g2/field_regulator/base/6_final.odb",
    "build/scan/delays/fast.sdf",
]

[[fault]]
name    = "sram_turned_away"
build   = "python3 tests/faults/turn_sram_away.py"
command = "make check-floorplan-built"
says    = "pins face west and west"
needs   = [
    "build/flow/3_place.def",
    "build/flow/results/ihp-sg13g2/field_regulator/base/1_2_yosys.v",
]

[[fault]]
name    = "east_spares_moved"
build   = "python3 tests/faults/move_east_spares.py"
command = "make check-floorplan-built"
says    = "spares: beyond 250 um of a register"
needs   = [
    "build/flow/3_place.def",
    "build/flow/results/ihp-sg13g2/field_regulator/base/1_2_yosys.v",
]

# Faults in the registers of release 2.0, each caught by the bench run that
# was written for it
[[fault]]
name  = "table_flag_host"
patch = "tests/faults/table_flag_host.patch"
fails = "bench:run/test=tables"

[[fault]]
name  = "table_flag_update"
patch = "tests/faults/table_flag_update.patch"
fails = "bench:run/test=tables"

[[fault]]
name  = "table_flag_reset"
patch = "tests/faults/table_flag_reset.patch"
fails = "bench:run/test=tables"

[[fault]]
name  = "lane_load_stopped"
patch = "tests/faults/lane_load_stopped.patch"
fails = "bench:run/test=resets"

[[fault]]
name  = "bridge_answer_without_settle"
patch = "tests/faults/bridge_answer_without_settle.patch"
fails = "bench:run/test=reset_edges"

[[fault]]
name  = "bridge_copy_cleared_by_handshake"
patch = "tests/faults/bridge_copy_cleared_by_handshake.patch"
fails = "bench:run/test=reset_edges"

[[fault]]
name  = "cic_output_without_reset"
patch = "tests/faults/cic_output_without_reset.patch"
fails = "bench:run/test=reset_edges"

[[fault]]
name  = "observer_probe_without_reset"
patch = "tests/faults/observer_probe_without_reset.patch"
fails = "bench:run/test=reset_edges"
