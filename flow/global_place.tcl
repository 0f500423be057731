# -----------------------------------------------------------------------------
# global_place.tcl
# After global placement: SRAM capture registers, then the scan chains
# -----------------------------------------------------------------------------

# The capture registers go beside their SRAM pins first, so that the chains,
# which are stitched by location, take them where they will stay
set ::sram_capture_move 1
source $::env(DESIGN_DIR)/sram_capture.tcl
source $::env(DESIGN_DIR)/scan_stitch.tcl
