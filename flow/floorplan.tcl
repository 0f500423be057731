# -----------------------------------------------------------------------------
# floorplan.tcl
# Outline, SRAM strips and keep-outs of the block
# -----------------------------------------------------------------------------

# The flow sources this file twice, inside a procedure. Before the outline
# is made it sets the frozen die, reports the utilization of the cells of
# synthesis in it, before scan and repair, and places the SRAMs. At macro placement it adds the blockages of
# the channels, which must come after the rows: rows made later leave out the
# area of a blockage.
global dbu

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set die_width           2559.84
set die_height          1598.94
set channel_width       100.0
set pair_gap            30.0
set macro_halo          15.0
set channel_max_density 40

proc to_dbu {value} {
    return [expr {round($value * $::dbu)}]
}

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# Side of the strip that holds its signal pins
proc pin_side {inst} {
    set box [$inst getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set pin_box [$iterm getBBox]
        set sum [expr {$sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
        incr count
    }
    set mean [expr {$sum / $count}]
    set width [expr {[$box xMax] - [$box xMin]}]
    if {$mean > $centre_x + 0.4 * $width} {
        return east
    } elseif {$mean < $centre_x - 0.4 * $width} {
        return west
    }
    return none
}

proc clock_pin_height {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "A_CLK"} {
            return [expr {[[$iterm getBBox] yMin] - [[$inst getBBox] yMin]}]
        }
    }
    error "floorplan: no clock pin on [$inst getName]"
}

# -----------------------------------------------------------------------------
# Channels, at macro placement
# -----------------------------------------------------------------------------

# The channels keep room for the wires to the pins, with the read capture and
# hold delay cells of the wrappers beside them.
if {[[$block getDieArea] dx] > 0} {
    set strips {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend strips [list [[$inst getBBox] xMin] $inst]
        }
    }
    set strips [lmap strip [lsort -integer -index 0 $strips] {lindex $strip 1}]
    set channels 0
    foreach left [lrange $strips 0 end-1] right [lrange $strips 1 end] {
        if {[pin_side $left] ne "east" || [pin_side $right] ne "west"} {
            continue
        }
        set halo [[$left getHalo] xMax]
        set x1   [expr {[[$left getBBox] xMax] + $halo}]
        set x2   [expr {[[$right getBBox] xMin] - $halo}]
        set blockage [odb::dbBlockage_create $block $x1 [[$left getBBox] yMin] $x2 [[$left getBBox] yMax]]
        $blockage setMaxDensity $channel_max_density
        incr channels
    }
    if {$channels != 4} {
        error "floorplan: found $channels channels between facing SRAMs, expected 4"
    }
    return
}

# -----------------------------------------------------------------------------
# Area by query
# -----------------------------------------------------------------------------

set site       [[lindex [[ord::get_db] getLibs] 0] findSite $::env(PLACE_SITE)]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $macros] != 8} {
    error "floorplan: expected 8 SRAM macros, found [llength $macros]"
}
set sram_master [[lindex $macros 0] getMaster]
foreach inst $macros {
    if {[$inst getMaster] ne $sram_master} {
        error "floorplan: macro [$inst getName] is not a [$sram_master getName]"
    }
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# The die was frozen with the RTL, at 54% starting utilization and 1.6:1, and
# the chip top plans around it, so it no longer follows the netlist's area.
# The core lies a margin inside it.
set margin_x [expr {16 * $site_width}]
set margin_y [expr {2 * $row_height}]

set core_height [expr {floor(($die_height - 2.0 * $margin_y) / $row_height + 1e-6) * $row_height}]
set core_width  [expr {floor(($die_width - 2.0 * $margin_x) / $site_width + 1e-6) * $site_width}]

set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$margin_x + $core_width}]
set core_ury [expr {$margin_y + $core_height}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_llx $core_lly $core_urx $core_ury]

utl::info FLW 901 [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, utilization %.2f%%, die %.1f x %.1f um (%.3f:1)" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
    $die_width $die_height [expr {$die_width / $die_height}]]

# -----------------------------------------------------------------------------
# Macro orientation by query
# -----------------------------------------------------------------------------

# Of the turned orientations, the table takes the one with its signal pins on
# the east edge, and the record its mirror image, with the pins on the west
# edge at the same heights.
set probe [lindex $macros 0]
set orientations {}
foreach orient {R90 R270 MXR90 MYR90} {
    $probe setOrient $orient
    $probe setLocation 0 0
    lappend orientations [list $orient [pin_side $probe] [clock_pin_height $probe]]
}
set table_orient ""
foreach entry $orientations {
    lassign $entry orient side height
    if {$side eq "east" && $table_orient eq ""} {
        set table_orient $orient
        set table_height $height
    }
}
set record_orient ""
foreach entry $orientations {
    lassign $entry orient side height
    if {$side eq "west" && $table_orient ne "" && $height == $table_height} {
        set record_orient $orient
    }
}
if {$table_orient eq "" || $record_orient eq ""} {
    error "floorplan: no facing orientations among $orientations"
}

# -----------------------------------------------------------------------------
# Tables and records by name
# -----------------------------------------------------------------------------

set tables  {}
set records {}
foreach entry [lsort -dictionary -index 0 [lmap inst $macros {list [$inst getName] $inst}]] {
    lassign $entry name inst
    if {[regexp -nocase {record|err} $name]} {
        lappend records $inst
    } else {
        lappend tables $inst
    }
}
if {[llength $tables] != 4 || [llength $records] != 4} {
    error "floorplan: cannot tell tables from records: [lmap i $macros {$i getName}]"
}

# -----------------------------------------------------------------------------
# Macro placement
# -----------------------------------------------------------------------------

# Four facing pairs along the north edge, each around a channel that opens
# south, flush with the top of the core and centred east-west.
set strip_width  [expr {double([$sram_master getHeight]) / $dbu}]
set strip_height [expr {double([$sram_master getWidth]) / $dbu}]
set channel_width [snap $channel_width $site_width]
set pair_gap      [snap $pair_gap $site_width]
set pair_width    [expr {2.0 * $strip_width + $channel_width}]
set band_width    [expr {4.0 * $pair_width + 3.0 * $pair_gap}]
if {$band_width > $core_width || $strip_height > $core_height} {
    error "floorplan: macro band of $band_width um does not fit a core of $core_width um"
}
set band_llx [expr {$core_llx + [snap [expr {($core_width - $band_width) / 2.0}] $site_width]}]
set strip_lly [expr {$core_ury - $strip_height}]

for {set m 0} {$m < 4} {incr m} {
    set pair_x [expr {$band_llx + $m * ($pair_width + $pair_gap)}]
    set table  [lindex $tables $m]
    set record [lindex $records $m]

    $table setOrient $table_orient
    $table setLocation [to_dbu $pair_x] [to_dbu $strip_lly]
    $table setPlacementStatus FIRM

    set record_x [expr {$pair_x + $strip_width + $channel_width}]
    $record setOrient $record_orient
    $record setLocation [to_dbu $record_x] [to_dbu $strip_lly]
    $record setPlacementStatus FIRM

    utl::info FLW 902 [format "Pair %d: %s %s at (%.2f, %.2f), %s %s at (%.2f, %.2f)" $m \
        [$table getName] $table_orient $pair_x $strip_lly \
        [$record getName] $record_orient $record_x $strip_lly]
}

# -----------------------------------------------------------------------------
# Halos
# -----------------------------------------------------------------------------

# The halo is half the gap between two pairs, so the gaps behind the pairs,
# where nothing could reach a pin without crossing a macro, hold no cells.
set halo [to_dbu $macro_halo]
foreach inst $macros {
    odb::dbBox_create $inst $halo $halo $halo $halo
}

