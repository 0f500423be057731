# -----------------------------------------------------------------------------
# decaps.tcl
# Decoupling cells in the row gaps before routing
# -----------------------------------------------------------------------------

# The row gaps take decoupling cells before detailed routing, so that the
# router sees their Metal1 and keeps its spacing. They carry more Activ
# than filler cells, which lifts the block's Activ density over the kit's
# minimum. Gaps of fewer than four sites, and the remainders, take filler
# cells, since the placer must close every gap.
set gap_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

filler_placement $gap_cells
global_connect

# Count and area
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set count 0
set area  0.0
foreach inst [$block getInsts] {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr count
    }
}
if {$count == 0} {
    error "decaps: no decoupling cell was placed"
}
utl::info FLW 911 [format "Decoupling cells: %d, %.0f um2" $count $area]
