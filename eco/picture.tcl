# -----------------------------------------------------------------------------
# picture.tcl
# Wires of the release 1.2 change on the layout
# -----------------------------------------------------------------------------

# The scratch session keeps only the wires of the nets that the change
# touched, and draws them over the cells in the box of the change
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set touched {}
set listing 0
set report [open $::env(ECO_REPORT)]
while {[gets $report line] >= 0} {
    if {[string match "touched nets:*" $line]} {
        set listing 1
    } elseif {$listing && [regexp {^  (\S+)} $line -> name]} {
        lappend touched $name
    } else {
        set listing 0
    }
    if {[regexp {^fill box: (\S+) (\S+) (\S+) (\S+) um} $line -> x1 y1 x2 y2]} {
        set area [list $x1 $y1 $x2 $y2]
    }
}
close $report
if {[llength $touched] == 0 || ![info exists area]} {
    error "picture: no touched nets or fill box in $::env(ECO_REPORT)"
}

foreach net [$block getNets] {
    if {[$net getName] ni $touched && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}

save_image -area $area -width 1200 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
