# -----------------------------------------------------------------------------
# post_floorplan.tcl
# After the floorplan: scan flops, and the SRAM read nets held from repair
# -----------------------------------------------------------------------------

source $::env(DESIGN_DIR)/scan_swap.tcl
set ::sram_capture_move 0
source $::env(DESIGN_DIR)/sram_capture.tcl
