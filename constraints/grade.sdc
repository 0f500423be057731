# -----------------------------------------------------------------------------
# grade.sdc
# The speed grade's table, chosen by SPEED_GRADE
# -----------------------------------------------------------------------------

# SPEED_GRADE is 120 or 135, from the environment: the sign-off sets it for
# each mode, and the make files for the layout and their own timing. A grade
# that has no table stops the constraints.
if {![info exists ::env(SPEED_GRADE)]} {
    error "SPEED_GRADE is not set: it names the table constraints/grade_SPEED_GRADE.sdc"
}
if {$::env(SPEED_GRADE) ni {120 135}} {
    error "SPEED_GRADE $::env(SPEED_GRADE) has no table: 120 or 135"
}
source constraints/grade_$::env(SPEED_GRADE).sdc

