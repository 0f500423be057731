# -----------------------------------------------------------------------------
# pnr_hooks.tcl
# Router-specific steps of the layout scripts
# -----------------------------------------------------------------------------

# Legalization after cells were added outside the repair. The router's
# default legalizer then moved 75,000 cells by 11 um on average (R19a); the
# diamond legalizer places only the added cells, on the nearest free sites.
proc legalize_added_cells {} {
    detailed_placement -use_diamond_legalizer
}
