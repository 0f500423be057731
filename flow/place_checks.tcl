# -----------------------------------------------------------------------------
# place_checks.tcl
# Checks that stop the flow after detailed placement
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set failures {}

# -----------------------------------------------------------------------------
# Legal placement
# -----------------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
    lappend failures "placement: $message"
}

# Macros fixed, inside the core, on the manufacturing grid and apart
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
        lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

# Cells added since the grid was built join the supply nets first
global_connect
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply $net: $message"
    }
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Every endpoint is timed and every register clocked. Registers that see
# both their functional clock and the scan clock are expected, because the
# flow's constraints leave the test controls free.
if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
    lappend failures "constraints leave endpoints, registers or clocks untimed"
}

# Every name in the constraints matches an object. They are read afresh in a
# mode of their own, which drops those read at the start of this step, so
# this check comes last.
set_mode constraint_check
tee -quiet -variable sdc_report [list read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc]
if {[regexp -nocase {warning|error|not found} $sdc_report]} {
    puts $sdc_report
    lappend failures "constraints name objects that do not exist"
}

if {[llength $failures] > 0} {
    error "place_checks: [join $failures {; }]"
}
utl::info FLW 941 "Placement, macros, supplies and constraints pass"
