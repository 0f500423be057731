# -----------------------------------------------------------------------------
# field_regulator_135.toml
# Sign-off configuration of the field regulator, 135 MHz grade
# -----------------------------------------------------------------------------

# The same layout, feed points, decks, scan, crossings and allowances as the
# 120 MHz grade (field_regulator.toml), judged against the limits of the
# 135 MHz grade. The bench runs with the grade's clk_core period; its ADC and
# DAC clocks stay at the bench's own periods of the 120 MHz grade, which
# design_135.json states as the periods that the bench applies.
include = [
    "signoff/field_regulator_135.limits.toml",
    "signoff/power_sources.toml",
    "signoff/field_regulator_common.toml",
]
design = "design_135.json"

# -----------------------------------------------------------------------------
# Timing modes of the 135 MHz grade, functional first
# -----------------------------------------------------------------------------

# Each mode reads the table of grade_135.sdc

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { SPEED_GRADE = "135" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { SPEED_GRADE = "135" }

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]
vars = { SPEED_GRADE = "135" }

# The functional clocks keep running in shift mode, where they clock only the
# OCC pulse generators. They are held to the grade's functional period and
# uncertainty there as well.
[[timing.clock]]
name           = ["clk_core"]
modes          = ["shift"]
period_ns      = 7.407
uncertainty_ns = [0.05, 0.223]

[[timing.clock]]
name           = ["clk_dac"]
modes          = ["shift"]
period_ns      = 4.713
uncertainty_ns = [0.05, 0.142]

# -----------------------------------------------------------------------------
# Build products
# -----------------------------------------------------------------------------

[files]
synth = "build/synth/field_regulator.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/results/ihp-sg13g2/field_regulator/base/6_final.gds"

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# The LEF abstract is that of the one layout. The Liberty and SDC views are
# the grade's own, in views/135, since the clock pins' minimum pulse width
# counts the grade's setup uncertainty.
[[rebuilt]]
committed = "views/*.lef"
built     = "build/handoff/135/*.lef"

[[rebuilt]]
committed = "views/135/*.lib"
built     = "build/handoff/135/*.lib"

[[rebuilt]]
committed = "views/135/*.sdc"
built     = "build/handoff/135/*.sdc"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# The grade's power is reported without a goal. The bench's activity has the
# 120 MHz grade's ADC and DAC clocks, so the figure rests on that activity
# with clk_core at the grade's period.
