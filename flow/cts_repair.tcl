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

# The SRAM read capture groups get their clock lateness before repair, so
# that repair sees the paths that the lateness moves
source $::env(DESIGN_DIR)/capture_lateness.tcl

repair_timing_helper

# -----------------------------------------------------------------------------
# Input port buffers
# -----------------------------------------------------------------------------

# Repair may take out the buffer behind an input port together with the slew
# buffers behind it, which left rst_adc_n on the reset synchronizer's flops in
# one layout. A reset input that meets flops directly gets a buffer again,
# held from later repairs. The other inputs keep what the flow gave them.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster sg13g2_buf_2]
foreach name {rst_core_n rst_dac_n rst_adc_n hresetn} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set loads [$net getITerms]
    set unbuffered 0
    foreach iterm $loads {
        if {[[[$iterm getInst] getMaster] isSequential]} {
            set unbuffered 1
        }
    }
    if {!$unbuffered} {
        continue
    }
    set buffer [odb::dbInst_create $block $port_buffer port_buffer_$name]
    set buffered [odb::dbNet_create $block ${name}_buffered]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    # At the mean of its loads, inside the rows
    set x_sum 0
    set y_sum 0
    foreach iterm $loads {
        set location [[$iterm getInst] getLocation]
        incr x_sum [lindex $location 0]
        incr y_sum [lindex $location 1]
    }
    $buffer setLocation [expr {$x_sum / [llength $loads]}] [expr {$y_sum / [llength $loads]}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    utl::info FLW 942 "Reset input $name drove [llength $loads] loads without a buffer, port_buffer_$name added"
}
global_connect

# A plain legalization after a cell was added outside the repair moved 75,000
# cells by 11 um on average (R19a), the SRAM capture registers up to 349 um
# from their pins, over the macros' output capacitance limit at sign-off. The
# router's hook places only the added cells.
if {![info exists ::env(PNR_HOOKS)]} {
    error "cts_repair: PNR_HOOKS names no file with legalize_added_cells"
}
source $::env(PNR_HOOKS)
legalize_added_cells
check_placement -verbose

estimate_parasitics -placement
report_metrics 4 "cts after repair"
