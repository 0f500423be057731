# -----------------------------------------------------------------------------
# pdn.tcl
# Power grid of the logic and the SRAM strips
# -----------------------------------------------------------------------------

# The flow sources this file twice: before pdngen, to define the grid, and
# after it, to check that every SRAM supply pin is reached. Running pdngen a
# second time from here would rebuild the grid and fail on its channels.
set block [ord::get_db_block]
set vdd   [$block findNet VDD]
set built [expr {$vdd ne "NULL" && [llength [$vdd getSWires]] > 0}]

if {!$built} {

    # -------------------------------------------------------------------------
    # Supply nets
    # -------------------------------------------------------------------------

    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    global_connect

    set_voltage_domain -name CORE -power VDD -ground VSS

    # -------------------------------------------------------------------------
    # Logic grid
    # -------------------------------------------------------------------------

    # TopMetal1 carries no signals, so its straps are dense: at this pitch a
    # VDD strap lies wholly over the 38.8 um band of periphery VDD stripes at
    # the pin edge of every SRAM strip. At 4.4 um the straps cover 29% of the
    # layer, above the kit's minimum density, so TopMetal1 needs no fill.
    define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

    add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
    add_pdn_stripe -grid core -layer Metal4    -width 1.20 -pitch 45.60 -offset 10.08
    add_pdn_stripe -grid core -layer Metal5    -width 1.60 -pitch 45.36 -offset 11.34
    add_pdn_stripe -grid core -layer TopMetal1 -width 4.40 -pitch 30.24 -offset 13.60 \
        -extend_to_boundary

    add_pdn_connect -grid core -layers {Metal1 Metal4}
    add_pdn_connect -grid core -layers {Metal4 Metal5}
    add_pdn_connect -grid core -layers {Metal5 TopMetal1}

    # -------------------------------------------------------------------------
    # SRAM grid
    # -------------------------------------------------------------------------

    # Turned, the SRAM supply stripes on Metal4 run east-west, parallel to
    # Metal5, so the strips get no Metal5 straps. The TopMetal1 straps cross
    # them and drop stacked vias. The halo is half the gap between two pairs,
    # so no strap is left in that gap.
    define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist} \
        -grid_over_boundary -halo {15 15 15 15}

    add_pdn_connect -grid sram -layers {Metal4 TopMetal1}

    return
}

# -----------------------------------------------------------------------------
# Grid connectivity
# -----------------------------------------------------------------------------

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# -----------------------------------------------------------------------------
# SRAM supply pins
# -----------------------------------------------------------------------------

# Every stripe of every supply pin of every SRAM must carry a via from the
# grid above it.
proc grid_vias {net layer} {
    set vias {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            if {[[$via getBottomLayer] getName] eq $layer} {
                lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $vias
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

set failures 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set layer_vias [dict create]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set mterm [$iterm getMTerm]
        set inst_box [$inst getBBox]
        set inst_rect [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]
        set stripes 0
        set reached 0
        set local_vias [dict create]
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                set layer [[$geometry getTechLayer] getName]
                if {![dict exists $layer_vias $layer]} {
                    dict set layer_vias $layer [grid_vias $net $layer]
                }
                if {![dict exists $local_vias $layer]} {
                    dict set local_vias $layer {}
                    foreach via [dict get $layer_vias $layer] {
                        if {[overlaps $via $inst_rect]} {
                            dict lappend local_vias $layer $via
                        }
                    }
                }
                set rect [$geometry getBox]
                [$inst getTransform] apply $rect
                set pin_rect [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                incr stripes
                foreach via [dict get $local_vias $layer] {
                    if {[overlaps $via $pin_rect]} {
                        incr reached
                        break
                    }
                }
            }
        }
        if {$reached < $stripes} {
            utl::warn FLW 921 "[$inst getName]/[$mterm getName]: $reached of $stripes stripes reach the grid"
            incr failures
        }
    }
}
if {$failures > 0} {
    error "pdn: $failures SRAM supply pins are not fully connected"
}
utl::info FLW 922 "Every SRAM supply stripe reaches the grid"
