# -----------------------------------------------------------------------------
# channels.tcl
# Channel blockages made soft before legalization
# -----------------------------------------------------------------------------

# The density limit in the channels guides global placement only. The
# legalizer counts a partial blockage as a full one and would move the read
# capture cells out of the channels, away from the SRAM pins, so the
# blockages stay on record as soft ones.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        $blockage setMaxDensity 0
        $blockage setSoft
    }
}
