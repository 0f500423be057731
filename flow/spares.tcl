# -----------------------------------------------------------------------------
# spares.tcl
# Spare gates and flops for metal-only changes
# -----------------------------------------------------------------------------

# The flow sources this file inside a procedure
global block

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set pitch         [expr {250 * $dbu}]
set min_registers 8
set strip_width   [expr {40 * $dbu}]
set ::tie_fanout  8

# Gates of each cluster, the kinds that the synthesized netlist uses most
set gate_kinds {
    sg13g2_inv_1    2
    sg13g2_nand2_1  2
    sg13g2_nor2_1   2
    sg13g2_a22oi_1  1
    sg13g2_o21ai_1  1
    sg13g2_a21oi_1  1
    sg13g2_xnor2_1  1
    sg13g2_buf_2    1
}
set flop_kind sg13g2_sdfrbpq_1
set tie_low   sg13g2_tielo
set tie_high  sg13g2_tiehi

# Last cell ahead of each domain's tree, as in the clock root placement
set clock_roots {
    clk_core u_core_occ.u_mux.u_cell
    clk_dac  u_dac_occ.u_mux.u_cell
    clk_adc  u_adc_clock_mux.u_mux.u_cell
    hclk     u_ahb_clock_mux.u_mux.u_cell
}

# -----------------------------------------------------------------------------
# Registers by bin
# -----------------------------------------------------------------------------

set core [$block getCoreArea]
set bins [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
        continue
    }
    set lib_cell [lindex [get_lib_cells -quiet [$master getName]] 0]
    if {$lib_cell ne "" && [get_property $lib_cell is_clock_gate]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set property [odb::dbStringProperty_find $inst scan_domain]
    set domain [expr {$property eq "NULL" ? "" : [$property getValue]}]
    set module [lindex [split [string map {\\ ""} [$inst getName]] ".\["] 0]
    set key [list [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]]
    dict lappend bins $key [list $x $y $domain $module]
}

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------

proc make_cell {master name} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "spares: cannot create $name of $master"
    }
    return $inst
}

proc most_common {values} {
    set counts [dict create]
    foreach value $values {
        dict incr counts $value
    }
    set best ""
    set best_count 0
    dict for {value count} $counts {
        if {$count > $best_count} {
            set best $value
            set best_count $count
        }
    }
    return [list $best $best_count $counts]
}

# Ties the given pins to new tie cells, at most tie_fanout pins a cell
proc tie_pins {prefix master output pins} {
    set cells {}
    for {set first 0} {$first < [llength $pins]} {incr first $::tie_fanout} {
        set index [llength $cells]
        set tie [make_cell $master ${prefix}_$index]
        set net [odb::dbNet_create $::block ${prefix}_net_$index]
        [$tie findITerm $output] connect $net
        foreach iterm [lrange $pins $first [expr {$first + $::tie_fanout - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        lappend cells $tie
    }
    return $cells
}

# -----------------------------------------------------------------------------
# Clusters
# -----------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/3_4_spares.rpt w]
puts $report [format "%-7s %9s %9s %9s  %-22s %s" cluster x_um y_um registers module flops]

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set cluster 0
set gate_count 0
set flop_count 0
set tie_count 0
set area 0
foreach key [lsort -dictionary [dict keys $bins]] {
    set registers [dict get $bins $key]
    if {[llength $registers] < $min_registers} {
        continue
    }

    # Register nearest the mean, so the cluster lands where logic sits
    set sum_x 0.0
    set sum_y 0.0
    foreach register $registers {
        set sum_x [expr {$sum_x + [lindex $register 0]}]
        set sum_y [expr {$sum_y + [lindex $register 1]}]
    }
    set mean_x [expr {$sum_x / [llength $registers]}]
    set mean_y [expr {$sum_y / [llength $registers]}]
    set best ""
    foreach register $registers {
        set distance [expr {abs([lindex $register 0] - $mean_x) + abs([lindex $register 1] - $mean_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $register
            set best_distance $distance
        }
    }
    lassign $best origin_x origin_y

    # Two flops for the bin's main domain, one for every other domain with
    # at least min_registers registers in the bin
    lassign [most_common [lmap register $registers {lindex $register 2}]] main_domain - domain_counts
    set flop_domains {}
    dict for {domain count} $domain_counts {
        if {$domain eq ""} {
            continue
        }
        if {$domain eq $main_domain} {
            lappend flop_domains $domain $domain
        } elseif {$count >= $min_registers} {
            lappend flop_domains $domain
        }
    }
    set module [lindex [most_common [lmap register $registers {lindex $register 3}]] 0]

    set prefix spare_c$cluster
    set cells {}
    set low_pins {}
    set high_pins {}

    foreach {master count} $gate_kinds {
        set kind [string range $master 7 end]
        for {set index 0} {$index < $count} {incr index} {
            set inst [make_cell $master ${prefix}_${kind}_$index]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend low_pins $iterm
                }
            }
            lappend cells $inst
            incr gate_count
        }
    }

    set index 0
    foreach domain $flop_domains {
        set root [$block findInst [dict get $clock_roots $domain]]
        if {$root eq "NULL"} {
            error "spares: no clock root for $domain"
        }
        set inst [make_cell $flop_kind ${prefix}_flop_$index]
        [$inst findITerm CLK] connect [[$root findITerm X] getNet]
        lappend low_pins [$inst findITerm D] [$inst findITerm SCD] [$inst findITerm SCE]
        lappend high_pins [$inst findITerm RESET_B]
        odb::dbStringProperty_create $inst spare_domain $domain
        lappend cells $inst
        incr flop_count
        incr index
    }

    set ties [concat [tie_pins ${prefix}_tielo $tie_low L_LO $low_pins] \
                     [tie_pins ${prefix}_tiehi $tie_high L_HI $high_pins]]
    incr tie_count [llength $ties]
    lappend cells {*}$ties

    # Held from repair and resizing once connected, since a dont_touch cell
    # takes no new connection
    foreach inst $cells {
        $inst setDoNotTouch 1
    }

    # Cells side by side in a strip of rows from the origin. Detailed
    # placement legalizes them among the logic.
    set x0 [expr {[$core xMin] + (($origin_x - [$core xMin]) / $site_width) * $site_width}]
    set y0 [expr {[$core yMin] + (($origin_y - [$core yMin]) / $row_height) * $row_height}]
    set x $x0
    set y $y0
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        if {$x + $width > $x0 + $strip_width} {
            set x $x0
            incr y $row_height
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x $width
        set area [expr {$area + double($width) * [[$inst getMaster] getHeight]}]
    }

    puts $report [format "%-7s %9.1f %9.1f %9d  %-22s %s" $prefix \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [llength $registers] $module $flop_domains]
    incr cluster
}
close $report

utl::info FLW 951 [format "Spares: %d clusters, %d gates, %d flops, %d tie cells, %.0f um2" \
    $cluster $gate_count $flop_count $tie_count [expr {$area / $dbu / $dbu}]]
