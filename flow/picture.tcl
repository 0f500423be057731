# -----------------------------------------------------------------------------
# picture.tcl
# Layout picture of one stage from its DEF
# -----------------------------------------------------------------------------

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(DEF_FILE)

# Floorplan: macros, pins and the upper grid, without the rails and Metal4
# straps. Placement: cells and macros, without the grid. Routed: the clock
# nets over cells and macros.
if {$::env(IMAGE_VIEW) eq "grid"} {
    set options {Layers/Metal1 Layers/Metal4}
} elseif {$::env(IMAGE_VIEW) eq "clock"} {
    set options {Nets/Power Nets/Ground Nets/Signal}
} else {
    set options {Nets/Power Nets/Ground Nets/Signal Nets/Clock}
}
set display {}
foreach option $options {
    lappend display -display_option [list $option false]
}

# A width in pixels scales the whole die into a small picture
if {[info exists ::env(IMAGE_WIDTH)]} {
    save_image -width $::env(IMAGE_WIDTH) {*}$display $::env(IMAGE_FILE)
} else {
    save_image -resolution 1.0 {*}$display $::env(IMAGE_FILE)
}
