# -----------------------------------------------------------------------------
# cts_repair.tcl
# Port budgets on the built tree, then timing repair
# -----------------------------------------------------------------------------

# The flow's constraints set port delays from the mean clock arrival at the
# registers, which exists only once the tree is built, so they are read again
# here before repair. The flow no longer holds their path at this step.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]

foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_metrics 4 "cts after repair"
