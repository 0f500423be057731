# -----------------------------------------------------------------------------
# spares.tcl
# Spare gates and flops for metal-only changes
# -----------------------------------------------------------------------------

# The flow sources this file inside a procedure
global block

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set pitch         [expr {300 * $dbu}]
set ::min_registers 8
set strip_width   [expr {20 * $dbu}]
set ::tie_fanout  8

# The check allows 250 um from a register to a spare. A strip of 30 um and
# legalization take up to about 45 um of that.
set reach [expr {225 * $dbu}]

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
set ::clock_roots {
    clk_core u_core_occ.u_mux.u_cell
    clk_dac  u_dac_occ.u_mux.u_cell
    clk_adc  u_adc_clock_mux.u_mux.u_cell
    hclk     u_ahb_clock_mux.u_mux.u_cell
}

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------

proc is_buffer {inst} {
    set lib_cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
    return [expr {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])}]
}

# Clock domain behind a net: the clock port reached through buffers and
# inverters, or the domain of the clock root cell (an OCC or test mux) that
# drives it. A flop off the chains, such as a reset synchronizer's, is
# clocked from the root cell, and finds its domain there.
proc clock_port {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source [$iterm getInst]
            }
        }
        if {$source ne ""} {
            dict for {domain root} $::clock_roots {
                if {[$source getName] eq $root} {
                    return $domain
                }
            }
        }
        if {$source eq "" || ![is_buffer $source]} {
            return ""
        }
        foreach iterm [$source getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return ""
}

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
    return [list $best $counts]
}

proc distance {x1 y1 x2 y2} {
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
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
# Registers
# -----------------------------------------------------------------------------

# The domain is the scan swap's record, or for a flop left off the chains the
# clock port that drives it
set registers {}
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
    if {$property ne "NULL"} {
        set domain [$property getValue]
    } else {
        set domain [clock_port [[$inst findITerm CLK] getNet]]
        if {![dict exists $::clock_roots $domain]} {
            set domain ""
        }
    }
    set module [lindex [split [string map {\\ ""} [$inst getName]] ".\["] 0]
    lappend registers [list $x $y $domain $module]
}

# Module and spare flop domains of the registers around a cluster: two flops
# for the main domain, one for every other domain with min_registers there
proc describe {members} {
    lassign [most_common [lmap member $members {lindex $member 2}]] main counts
    set flop_domains {}
    dict for {domain count} $counts {
        if {$domain eq ""} {
            continue
        }
        if {$domain eq $main} {
            lappend flop_domains $domain $domain
        } elseif {$count >= $::min_registers} {
            lappend flop_domains $domain
        }
    }
    return [list [lindex [most_common [lmap member $members {lindex $member 3}]] 0] $flop_domains]
}

# -----------------------------------------------------------------------------
# Clusters on the grid
# -----------------------------------------------------------------------------

# One cluster for each bin of the grid with min_registers registers, at the
# register nearest the bin's mean, so that it lands where logic sits
set core [$block getCoreArea]
set bins [dict create]
foreach register $registers {
    lassign $register x y
    dict lappend bins [list [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]] $register
}

set clusters {}
foreach key [lsort -dictionary [dict keys $bins]] {
    set members [dict get $bins $key]
    if {[llength $members] < $::min_registers} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
        set sum_x [expr {$sum_x + [lindex $member 0]}]
        set sum_y [expr {$sum_y + [lindex $member 1]}]
    }
    set mean_x [expr {$sum_x / [llength $members]}]
    set mean_y [expr {$sum_y / [llength $members]}]
    set best ""
    foreach member $members {
        set away [distance [lindex $member 0] [lindex $member 1] $mean_x $mean_y]
        if {$best eq "" || $away < $best_away} {
            set best $member
            set best_away $away
        }
    }
    lappend clusters [concat [lrange $best 0 1] [list [llength $members] grid] [describe $members]]
}
set grid_clusters [llength $clusters]

# -----------------------------------------------------------------------------
# Clusters for registers out of reach
# -----------------------------------------------------------------------------

# The register farthest from every cluster gets a cluster of its own, with
# the registers within reach of it as members, until all are within reach
set nearest [lmap register $registers {
    lassign $register x y
    tcl::mathfunc::min {*}[lmap cluster $clusters {distance $x $y [lindex $cluster 0] [lindex $cluster 1]}]
}]
while {1} {
    set farthest [tcl::mathfunc::max {*}$nearest]
    if {$farthest <= $reach} {
        break
    }
    lassign [lindex $registers [lsearch -exact $nearest $farthest]] origin_x origin_y
    set members [lmap register $registers {
        if {[distance [lindex $register 0] [lindex $register 1] $origin_x $origin_y] > $reach} continue
        set register
    }]
    lappend clusters [concat [list $origin_x $origin_y [llength $members] reach] [describe $members]]
    set nearest [lmap register $registers away $nearest {
        expr {min($away, [distance [lindex $register 0] [lindex $register 1] $origin_x $origin_y])}
    }]
}
set reach_clusters [expr {[llength $clusters] - $grid_clusters}]

# A register whose domain has no spare flop within reach adds one to the
# cluster nearest it
set added_flops 0
foreach domain [dict keys $::clock_roots] {
    while {1} {
        set flops [lmap cluster $clusters {
            if {$domain ni [lindex $cluster 5]} continue
            lrange $cluster 0 1
        }]
        set worst ""
        foreach register $registers {
            if {[lindex $register 2] ne $domain} {
                continue
            }
            lassign $register x y
            set away [expr {[llength $flops] ? [tcl::mathfunc::min {*}[lmap flop $flops {distance $x $y [lindex $flop 0] [lindex $flop 1]}]] : 1e12}]
            if {$away > $reach && ($worst eq "" || $away > $worst_away)} {
                set worst $register
                set worst_away $away
            }
        }
        if {$worst eq ""} {
            break
        }
        lassign $worst x y
        set index -1
        set best_away ""
        for {set i 0} {$i < [llength $clusters]} {incr i} {
            set cluster [lindex $clusters $i]
            set away [distance $x $y [lindex $cluster 0] [lindex $cluster 1]]
            if {$best_away eq "" || $away < $best_away} {
                set index $i
                set best_away $away
            }
        }
        set cluster [lindex $clusters $index]
        lset clusters $index 5 [concat [lindex $cluster 5] [list $domain]]
        incr added_flops
    }
}

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/3_4_spares.rpt w]
puts $report [format "%-10s %9s %9s %9s  %-5s %-22s %s" cluster x_um y_um registers from module flops]

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set gate_count 0
set flop_count 0
set tie_count 0
set area 0
set number 0
foreach cluster $clusters {
    lassign $cluster origin_x origin_y members source module flop_domains
    set prefix spare_c$number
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
        set root [$block findInst [dict get $::clock_roots $domain]]
        if {$root eq "NULL"} {
            error "spares: no clock root for $domain"
        }
        set inst [make_cell $flop_kind ${prefix}_flop_$index]
        [$inst findITerm CLK] connect [[$root findITerm X] getNet]
        lappend low_pins [$inst findITerm D] [$inst findITerm SCD] [$inst findITerm SCE]
        lappend high_pins [$inst findITerm RESET_B]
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
    set x0 [expr {min($x0, [$core xMax] - $strip_width)}]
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

    puts $report [format "%-10s %9.1f %9.1f %9d  %-5s %-22s %s" $prefix \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] $members $source $module $flop_domains]
    incr number
}
close $report

utl::info FLW 951 [format "Spares: %d clusters (%d on the grid, %d for reach), %d gates, %d flops (%d for reach), %d tie cells, %.0f um2" \
    $number $grid_clusters $reach_clusters $gate_count $flop_count $added_flops $tie_count [expr {$area / $dbu / $dbu}]]
