# -----------------------------------------------------------------------------
# fill_clearance.tcl
# Metal fill kept clear of the SRAM read nets and the clock nets
# -----------------------------------------------------------------------------

# The SRAM read path from A_DOUT to its capture register holds the block's
# smallest setup margin, and grounded fill beside it cost 0.025 ns of that
# margin. Fill beside the clock trees moves their insertion delay and costs
# hold. The fill is therefore removed from a band around every wire of these
# nets, on their own layer and on the layers above and below, before the
# database is written again.
#                        same layer, um   layers above and below, um
set clearance_um [dict create \
    read                 {2.0              2.0} \
    clock                {1.0              0.0}]
set cone_depth   4
set bucket_um    20.0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set bucket    [expr {round($bucket_um * $dbu)}]

# Read nets
# Every net from an SRAM data output through buffers and logic, up to the
# first register or macro input, at most cone_depth cells deep.
proc fill_clearance_stops {master} {
    if {[$master getType] == "BLOCK"} {
        return 1
    }
    return [$master isSequential]
}

set frontier {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] != "BLOCK"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] != "NULL"} {
            lappend frontier [$iterm getNet]
        }
    }
}
if {[llength $frontier] == 0} {
    error "fill_clearance: no SRAM data output is connected"
}

array set clear_nets {}
for {set level 0} {$level < $cone_depth && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach net $frontier {
        if {[info exists clear_nets($net)]} {
            continue
        }
        set clear_nets($net) read
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[fill_clearance_stops [$inst getMaster]]} {
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] != "NULL"} {
                    lappend next [$out getNet]
                }
            }
        }
    }
    set frontier $next
}

# Nets of the slowest paths
# Every net on the worst path into each of the slowest endpoints, with
# parasitics estimated from the placement, since the fill step has no
# extraction of its own.
set critical_slack_ns 1.0
set critical_paths    2000
estimate_parasitics -placement
set critical_nets 0
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count $critical_paths \
                  -endpoint_path_count 1 -slack_max $critical_slack_ns] {
    foreach point [get_property $path points] {
        set net [get_nets -quiet -of_objects [get_property $point pin]]
        if {$net == ""} {
            continue
        }
        set db_net [sta::sta_to_db_net $net]
        if {$db_net != "NULL" && ![info exists clear_nets($db_net)] && [$db_net getSigType] != "CLOCK"} {
            set clear_nets($db_net) read
            incr critical_nets
        }
    }
}
puts "fill_clearance: $critical_nets nets of paths under $critical_slack_ns ns of setup slack"

# Clock nets
set clock_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] == "CLOCK" && ![info exists clear_nets($net)]} {
        set clear_nets($net) clock
        incr clock_nets
    }
}
if {$clock_nets == 0} {
    error "fill_clearance: no clock net was found"
}

# Keep-out bands by routing level and bucket
set routing_levels {}
foreach layer [[$block getTech] getLayers] {
    if {[$layer getType] == "ROUTING"} {
        dict set routing_levels [$layer getName] [$layer getRoutingLevel]
    }
}

array set bands {}
set band_count 0
set shape_iter [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [array names clear_nets] {
    set wire [$net getWire]
    if {$wire == "NULL"} {
        continue
    }
    lassign [dict get $clearance_um $clear_nets($net)] same_um adjacent_um
    set same     [expr {round($same_um * $dbu)}]
    set adjacent [expr {round($adjacent_um * $dbu)}]
    $shape_iter begin $wire
    while {[$shape_iter next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set level [dict get $routing_levels [[$shape getTechLayer] getName]]
        foreach band_level [list [expr {$level - 1}] $level [expr {$level + 1}]] {
            set margin [expr {$band_level == $level ? $same : $adjacent}]
            set box [list [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
                          [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]
            for {set bx [expr {[lindex $box 0] / $bucket}]} {$bx <= [lindex $box 2] / $bucket} {incr bx} {
                for {set by [expr {[lindex $box 1] / $bucket}]} {$by <= [lindex $box 3] / $bucket} {incr by} {
                    lappend bands($band_level,$bx,$by) $box
                }
            }
        }
        incr band_count
    }
}

# Fill inside a band
set removed 0
set kept    0
foreach fill [$block getFills] {
    set level [dict get $routing_levels [[$fill getTechLayer] getName]]
    set rect [$fill getRect]
    set x0 [$rect xMin]
    set y0 [$rect yMin]
    set x1 [$rect xMax]
    set y1 [$rect yMax]
    set hit 0
    for {set bx [expr {$x0 / $bucket}]} {!$hit && $bx <= $x1 / $bucket} {incr bx} {
        for {set by [expr {$y0 / $bucket}]} {!$hit && $by <= $y1 / $bucket} {incr by} {
            if {![info exists bands($level,$bx,$by)]} {
                continue
            }
            foreach box $bands($level,$bx,$by) {
                lassign $box bx0 by0 bx1 by1
                if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
                    set hit 1
                    break
                }
            }
        }
    }
    if {$hit} {
        odb::dbFill_destroy $fill
        incr removed
    } else {
        incr kept
    }
}

puts [format "fill_clearance: %d read and %d clock nets, %d wire shapes, %d fill shapes removed, %d kept" \
          [expr {[array size clear_nets] - $clock_nets}] $clock_nets $band_count $removed $kept]
if {$removed == 0} {
    error "fill_clearance: no fill was removed beside the read nets"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
