# -----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains by location, one clock domain each
# -----------------------------------------------------------------------------

# The flow sources this file inside a procedure
global block

set block [ord::get_db_block]

set max_chains  32
set chain_limit 300
set tree_fanout 8
set port_buffer sg13g2_buf_2
set tree_buffer sg13g2_buf_4
set enable_gate sg13g2_and2_2

# -----------------------------------------------------------------------------
# Scan flops by domain
# -----------------------------------------------------------------------------

set flops [dict create]
foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst scan_domain]
    if {$property ne "NULL"} {
        dict lappend flops [$property getValue] $inst
    }
}

# Largest domain first, each with as few chains as its length limit allows
set sizes [lsort -integer -decreasing -index 1 \
    [lmap domain [dict keys $flops] {list $domain [llength [dict get $flops $domain]]}]]
set domains [lmap size $sizes {lindex $size 0}]

set chains_per_domain [dict create]
set chain_count 0
foreach size $sizes {
    lassign $size domain count
    dict set chains_per_domain $domain [expr {($count + $chain_limit - 1) / $chain_limit}]
    incr chain_count [dict get $chains_per_domain $domain]
}

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------

proc bus_ports {name} {
    set ports {}
    foreach bterm [$::block getBTerms] {
        if {[regexp "^${name}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
            lappend ports [list $index $bterm]
        }
    }
    return [lmap port [lsort -integer -index 0 $ports] {lindex $port 1}]
}

set scan_inputs  [bus_ports scan_in]
set scan_outputs [bus_ports scan_out]
set scan_enable  [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_stitch: no scan enable port"
}
set ports [expr {min($max_chains, [llength $scan_inputs], [llength $scan_outputs])}]
if {$chain_count > $ports} {
    error "scan_stitch: $chain_count chains ($chains_per_domain) are more than the $ports allowed"
}

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc span {items axis} {
    set values [lmap item $items {lindex $item $axis}]
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Splits located items ({x y object}) into groups of near-equal size by
# cutting across the longer side of their bounding box.
proc split_groups {items groups} {
    if {$groups <= 1} {
        return [list $items]
    }
    lassign [span $items 0] x1 x2
    lassign [span $items 1] y1 y2
    set axis [expr {$x2 - $x1 >= $y2 - $y1 ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set low_groups [expr {$groups / 2}]
    set cut [expr {round(double([llength $items]) * $low_groups / $groups)}]
    return [concat [split_groups [lrange $sorted 0 $cut-1] $low_groups] \
                   [split_groups [lrange $sorted $cut end] [expr {$groups - $low_groups}]]]
}

# Orders a group as a snake over an even number of columns, so that a chain
# starts and ends at the south side of its group, towards the scan ports. The
# column count keeps the jumps within columns and between them alike.
proc snake {items} {
    lassign [span $items 0] x1 x2
    lassign [span $items 1] y1 y2
    set width  [expr {max(1, $x2 - $x1)}]
    set height [expr {max(1, $y2 - $y1)}]
    set columns [expr {max(2, 2 * round(sqrt([llength $items] * double($width) / $height / 3.0) / 2.0))}]
    set by_x [lsort -integer -index 0 $items]
    set per_column [expr {double([llength $items]) / $columns}]
    set ordered {}
    for {set column 0} {$column < $columns} {incr column} {
        set first [expr {round($column * $per_column)}]
        set last  [expr {round(($column + 1) * $per_column) - 1}]
        set slice [lsort -integer -index 1 [lrange $by_x $first $last]]
        if {$column % 2} {
            set slice [lreverse $slice]
        }
        lappend ordered {*}$slice
    }
    return [lmap item $ordered {lindex $item 2}]
}

proc make_buffer {master name location} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc inputs_of {inst} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

proc is_buffer {inst} {
    set lib_cell [lindex [get_lib_cells [[$inst getMaster] getName]] 0]
    return [expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}]
}

# Removes a cell whose outputs drive nothing, and then the cells that fed
# only it
proc remove_unloaded {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                return
            }
        }
    }
    set feeders {}
    foreach input [inputs_of $inst] {
        if {[$input getNet] ne "NULL"} {
            set driver [driver_of [$input getNet]]
            if {$driver ne ""} {
                lappend feeders [$driver getInst]
            }
        }
    }
    set outputs [lmap iterm [$inst getITerms] {
        expr {[$iterm isOutputSignal] ? [$iterm getNet] : "NULL"}}]
    odb::dbInst_destroy $inst
    foreach net $outputs {
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    foreach feeder [lsort -unique $feeders] {
        remove_unloaded $feeder
    }
}

# -----------------------------------------------------------------------------
# Synchronizer first stages
# -----------------------------------------------------------------------------

# A flop whose data comes, through buffers and inverters only, from a flop of
# another domain, a port or a constant is the first stage of a synchronizer.
# No chain ends on one, so that the scan output never leaves the block from a
# stage that may go metastable.
proc first_stage {inst domain} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return 0
        }
        set source [$driver getInst]
        if {[llength [inputs_of $source]] == 0} {
            return 1
        }
        if {![is_buffer $source]} {
            break
        }
        set net [[lindex [inputs_of $source] 0] getNet]
    }
    if {![[$source getMaster] isSequential]} {
        return 0
    }
    set source_domain [odb::dbStringProperty_find $source scan_domain]
    return [expr {$source_domain eq "NULL" || [$source_domain getValue] ne $domain}]
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/3_3_scan_chains.rpt w]
puts $report [format "%-5s %-10s %5s  %-40s %s" chain domain flops first last]

set chain 0
foreach domain $domains {
    set items [lmap inst [dict get $flops $domain] {concat [centre $inst] [list $inst]}]
    foreach group [split_groups $items [dict get $chains_per_domain $domain]] {
        set order [snake $group]

        # Last flop that is no first stage to the end
        for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
            if {![first_stage [lindex $order $i] $domain]} {
                break
            }
        }
        if {$i < 0} {
            error "scan_stitch: chain $chain holds only synchronizer first stages"
        }
        set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]

        # Scan input through a buffer beside the first flop, in place of any
        # port buffer that the flow left without loads
        set input_net [[lindex $scan_inputs $chain] getNet]
        foreach load [$input_net getITerms] {
            remove_unloaded [$load getInst]
        }
        set buffer [make_buffer $port_buffer scan_in_buffer_$chain [centre [lindex $order 0]]]
        [$buffer findITerm A] connect $input_net
        set net [odb::dbNet_create $block scan_in_net_$chain]
        [$buffer findITerm X] connect $net

        # Timing repair removed one of these buffers in R06, which left a scan
        # input pin on a flop's pin, so the port buffers are not touched again
        $buffer setDoNotTouch 1

        # Scan data from flop to flop
        foreach inst $order {
            [$inst findITerm SCD] connect $net
            set net [[$inst findITerm Q] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block scan_q_net_[$inst getId]]
                [$inst findITerm Q] connect $net
            }
        }

        # Scan output through a buffer beside the last flop, in place of the
        # constant that the netlist drives it with
        set output_net [[lindex $scan_outputs $chain] getNet]
        set driver [driver_of $output_net]
        if {$driver ne ""} {
            $driver disconnect
            remove_unloaded [$driver getInst]
        }
        set buffer [make_buffer $port_buffer scan_out_buffer_$chain [centre [lindex $order end]]]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output_net
        $buffer setDoNotTouch 1

        puts $report [format "%-5d %-10s %5d  %-40s %s" $chain $domain [llength $order] \
            [[lindex $order 0] getName] [[lindex $order end] getName]]
        incr chain
    }
}
close $report

# -----------------------------------------------------------------------------
# Scan enable tree
# -----------------------------------------------------------------------------

# Buffers at the centres of groups of at most eight loads, level by level, up
# to the scan enable port. The loads are the scan flops and the clock gates
# whose test enable the scan swap put on scan_en.
set enable_net [$scan_enable getNet]
set port_loads [$enable_net getITerms]
if {[llength $port_loads] == 1 && [is_buffer [[lindex $port_loads 0] getInst]]} {
    set enable_net [[output_of [[lindex $port_loads 0] getInst]] getNet]
}

set loads {}
foreach domain $domains {
    foreach inst [dict get $flops $domain] {
        lappend loads [concat [centre $inst] [list [$inst findITerm SCE]]]
    }
}
# Placement may have buffered the gates' test enables, so the buffers that
# drive nothing once the gates move to the tree go too
set test_enables {}
foreach inst [$block getInsts] {
    set iterm [$inst findITerm SCE]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
    }
    set lib_cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
    if {$lib_cell ne "" && [get_property $lib_cell is_clock_gate]} {
        lappend test_enables $iterm
    }
}
foreach iterm $test_enables {
    set net [$iterm getNet]
    $iterm disconnect
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [driver_of $net]
        if {$driver ne "" && [is_buffer [$driver getInst]]} {
            remove_unloaded [$driver getInst]
        }
    }
    lappend loads [concat [centre [$iterm getInst]] [list $iterm]]
}
set gates [llength $test_enables]

set enable_loads [llength $loads]
set level 0
while {[llength $loads] > $tree_fanout} {
    set groups [split_groups $loads [expr {([llength $loads] + $tree_fanout - 1) / $tree_fanout}]]
    set next {}
    set index 0
    foreach group $groups {
        lassign [span $group 0] x1 x2
        lassign [span $group 1] y1 y2
        set location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
        set buffer [make_buffer $tree_buffer scan_enable_buffer_${level}_$index $location]
        set net [odb::dbNet_create $block scan_enable_net_${level}_$index]
        [$buffer findITerm X] connect $net
        foreach item $group {
            [lindex $item 2] connect $net
        }
        lappend next [concat $location [list [$buffer findITerm A]]]
        incr index
    }
    set loads $next
    incr level
}

# The tree's root is scan_en AND test_mode, so that scan_en changes nothing
# in function mode, as the interface promises
set test_mode_net [[$block findBTerm test_mode] getNet]
set mode_loads [$test_mode_net getITerms]
if {[llength $mode_loads] == 1 && [is_buffer [[lindex $mode_loads 0] getInst]]} {
    set test_mode_net [[output_of [[lindex $mode_loads 0] getInst]] getNet]
}
lassign [span $loads 0] x1 x2
lassign [span $loads 1] y1 y2
set root_location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
set root_gate [make_buffer $enable_gate scan_enable_gate $root_location]
set root_net [odb::dbNet_create $block scan_enable_root]
[$root_gate findITerm A] connect $enable_net
[$root_gate findITerm B] connect $test_mode_net
[$root_gate findITerm X] connect $root_net

foreach item $loads {
    [lindex $item 2] connect $root_net
}

utl::info FLW 931 "Scan: $chain chains stitched ($chains_per_domain), scan enable tree of $level levels to $enable_loads loads, $gates of them clock gates"
