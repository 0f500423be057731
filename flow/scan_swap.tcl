# -----------------------------------------------------------------------------
# scan_swap.tcl
# Scan flops in place of the functional flops
# -----------------------------------------------------------------------------

# The flow sources this file inside a procedure
global clock_ports cone_cache twins

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Clock cones
# -----------------------------------------------------------------------------

# Ports that are sources of the constraints' clocks
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm ne "NULL"} {
            lappend clock_ports [$bterm getName]
        }
    }
}
set clock_ports [lsort -unique $clock_ports]

# Clock ports that reach a net, through logic and through the clock pins of
# clock gates, but not through the outputs of flops
set cone_cache [dict create]
proc clock_cone {net} {
    global clock_ports cone_cache
    if {[dict exists $cone_cache $net]} {
        return [dict get $cone_cache $net]
    }
    dict set cone_cache $net {}
    set ports {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] in $clock_ports} {
            lappend ports [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set gate [expr {[$master isSequential]
            && [get_property [lindex [get_lib_cells [$master getName]] 0] is_clock_gate]}]
        if {[$master isSequential] && !$gate} {
            continue
        }
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
                continue
            }
            if {$gate && [[$input getMTerm] getSigType] ne "CLOCK"} {
                continue
            }
            lappend ports {*}[clock_cone [$input getNet]]
        }
    }
    set ports [lsort -unique $ports]
    dict set cone_cache $net $ports
    return $ports
}

# -----------------------------------------------------------------------------
# Flops and their clocks
# -----------------------------------------------------------------------------

proc clock_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
            return $iterm
        }
    }
    return ""
}

set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
        continue
    }
    if {[$master findMTerm D] eq "NULL" || [$master findMTerm Q] eq "NULL"} {
        continue
    }
    set clock [clock_iterm $inst]
    if {$clock eq "" || [$clock getNet] eq "NULL"} {
        error "scan_swap: flop [$inst getName] has no clock"
    }
    lappend flops [list $inst [clock_cone [$clock getNet]]]
}

# The scan clock is the clock port in the most clock cones: it reaches every
# flop that can shift.
set reach [dict create]
foreach port $clock_ports {
    dict set reach $port 0
}
foreach flop $flops {
    foreach port [lindex $flop 1] {
        dict incr reach $port
    }
}
set ranked [lsort -integer -decreasing -stride 2 -index 1 $reach]
set scan_clock [lindex $ranked 0]
if {[lindex $ranked 1] == [lindex $ranked 3]} {
    error "scan_swap: no single scan clock among $reach"
}

# -----------------------------------------------------------------------------
# Scan twins
# -----------------------------------------------------------------------------

# The twin has the flop's pins plus a scan data and a scan enable pin, and the
# same drive.
proc terms_of {master} {
    return [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
}

set twins [dict create]
proc scan_twin {master} {
    global twins
    set name [$master getName]
    if {[dict exists $twins $name]} {
        return [dict get $twins $name]
    }
    set wanted [lsort [concat [terms_of $master] SCD SCE]]
    regexp {_(\d+)$} $name -> drive
    set twin ""
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            if {[terms_of $candidate] eq $wanted && [string match "*_$drive" [$candidate getName]]} {
                set twin $candidate
            }
        }
    }
    if {$twin eq ""} {
        error "scan_swap: no scan flop with the pins of $name"
    }
    dict set twins $name $twin
    return $twin
}

# -----------------------------------------------------------------------------
# Reset synchronizers
# -----------------------------------------------------------------------------

# A flop whose output reaches the clear pins of other flops, through buffers
# and inverters only, is a reset synchronizer's last stage, and the flop that
# feeds it is the first. Both stay out of the chains, because a shift through
# them would reset their domain.
proc single_input {inst} {
    set inputs 0
    foreach iterm [$inst getITerms] {
        incr inputs [expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"}]
    }
    return [expr {$inputs == 1}]
}

proc clear_driver {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
            return $inst
        }
        if {[single_input $inst]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    return [clear_driver [$input getNet]]
                }
            }
        }
    }
    return ""
}

set clear_nets [dict create]
foreach flop $flops {
    set clear [[lindex $flop 0] findITerm RESET_B]
    if {$clear ne "NULL" && [$clear getNet] ne "NULL"} {
        dict set clear_nets [[$clear getNet] getName] [$clear getNet]
    }
}
set reset_flops {}
foreach net [dict values $clear_nets] {
    set last [clear_driver $net]
    if {$last eq "" || [$last getName] in $reset_flops} {
        continue
    }
    set first [clear_driver [[$last findITerm D] getNet]]
    if {$first eq ""} {
        error "scan_swap: reset synchronizer [$last getName] has no first stage"
    }
    lappend reset_flops [$last getName] [$first getName]
}
utl::info FLW 914 "Scan: [llength $reset_flops] reset synchronizer flops stay out of the chains: $reset_flops"

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------

# Flops that the scan clock can't reach (the OCCs' own) and the reset
# synchronizers stay as they are. Each
# scan flop keeps its name and nets and records its functional clock.
set swapped 0
set kept    {}
set domains [dict create]
foreach flop $flops {
    lassign $flop inst ports
    if {$scan_clock ni $ports || [$inst getName] in $reset_flops} {
        lappend kept [$inst getName]
        continue
    }
    set functional [lsearch -all -inline -not -exact $ports $scan_clock]
    if {[llength $functional] != 1} {
        error "scan_swap: flop [$inst getName] has functional clocks {$functional}"
    }

    set name [$inst getName]
    set twin [scan_twin [$inst getMaster]]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    odb::dbStringProperty_create $scan scan_domain $functional
    dict incr domains $functional
    incr swapped
}

utl::info FLW 911 "Scan: $swapped flops swapped on scan clock $scan_clock, by domain: $domains"
utl::info FLW 912 "Scan: [llength $kept] flops left out of the chains: [lrange $kept 0 9]"

# -----------------------------------------------------------------------------
# Clock gate test enables
# -----------------------------------------------------------------------------

# Synthesis ties the test enable of each clock gate that it inferred low. It
# goes to scan_en instead, so that in shift every gate is open and its flops
# shift on scan_clk. The stitching step moves these pins onto the scan enable
# tree with the scan flops.
set test_pin    SCE
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
    error "scan_swap: no scan enable port"
}
set enable_net [$scan_enable getNet]

set gates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
        continue
    }
    set lib_cell [lindex [get_lib_cells -quiet [$master getName]] 0]
    if {$lib_cell ne "" && [get_property $lib_cell is_clock_gate] && [$inst findITerm $test_pin] ne "NULL"} {
        lappend gates $inst
    }
}

foreach inst $gates {
    set test [$inst findITerm $test_pin]
    set tie_net [$test getNet]
    $test disconnect
    $test connect $enable_net

    # The tie cell goes once it drives nothing
    if {$tie_net eq "NULL" || [llength [$tie_net getBTerms]] > 0} {
        continue
    }
    set remaining [$tie_net getITerms]
    if {[llength $remaining] == 1 && [[lindex $remaining 0] isOutputSignal]} {
        set tie [[lindex $remaining 0] getInst]
        set inputs 0
        foreach iterm [$tie getITerms] {
            incr inputs [$iterm isInputSignal]
        }
        if {$inputs == 0} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }
}

utl::info FLW 913 "Scan: [llength $gates] clock gates take their test enable from [$scan_enable getName]"
