# -----------------------------------------------------------------------------
# scan_enable_check.tcl
# Scan enable fall against the capture launch, by domain
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Layout and corner
# -----------------------------------------------------------------------------

# Setup at the slow corner is the only check
set platform $::env(PLATFORM_DIR)
read_db $::env(STAGE_DB)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

set ::env(LAYER_RC_CORNER) slow
source flow/layer_rc.tcl
if {[info exists ::env(TIMING_EXTRACTION_RULES)]} {
    # Extracted parasitics reach the timer only through a SPEF
    set spef [file rootname [file normalize $::env(TIMING_REPORT)]].spef
    extract_parasitics -ext_model_file $::env(TIMING_EXTRACTION_RULES)
    write_spef $spef
    read_spef $spef
    file delete $spef
    set wires extracted
} else {
    estimate_parasitics -placement
    set wires estimated
}

# -----------------------------------------------------------------------------
# Domains of the scan enable pins
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set capture_clock [dict create clk_core clk_core clk_dac clk_dac clk_adc scan_clk hclk scan_clk]

# A scan flop carries its domain from the scan swap. A clock gate takes the
# domain of the first scan flop on its gated clock, past clock buffers.
proc flop_domain {inst} {
    set property [odb::dbStringProperty_find $inst scan_domain]
    if {$property eq "NULL"} {
        return ""
    }
    return [$property getValue]
}

proc gated_domain {net depth} {
    if {$depth > 16} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set domain [flop_domain [$iterm getInst]]
        if {$domain ne ""} {
            return $domain
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set domain [gated_domain [$output getNet] [expr {$depth + 1}]]
                if {$domain ne ""} {
                    return $domain
                }
            }
        }
    }
    return ""
}

proc pin_domain {inst} {
    set domain [flop_domain $inst]
    if {$domain ne ""} {
        return $domain
    }
    set gated [$inst findITerm GCLK]
    if {$gated eq "NULL" || [$gated getNet] eq "NULL"} {
        return ""
    }
    return [gated_domain [$gated getNet] 0]
}

# Every SCE pin of the layout, spare flops aside
set spares {}
if {[info exists ::env(SCAN_ENABLE_SPARES)]} {
    set spares $::env(SCAN_ENABLE_SPARES)
}
set wanted [dict create]
set spare_count 0
foreach inst [$block getInsts] {
    set iterm [$inst findITerm SCE]
    if {$iterm eq "NULL" || ![[$inst getMaster] isSequential]} {
        continue
    }
    set name [$inst getName]
    set spare 0
    foreach pattern $spares {
        if {[string match $pattern $name]} {
            set spare 1
        }
    }
    if {$spare} {
        incr spare_count
        continue
    }
    # The timer's names drop the database's escapes
    dict set wanted [string map {\\ {}} $name]/SCE $inst
}

# -----------------------------------------------------------------------------
# Worst fall to each pin
# -----------------------------------------------------------------------------

# The layout's stitch step puts this gate at the root of the tree
set root [get_pins -quiet scan_enable_gate/X]
if {[llength $root] != 1} {
    set report [open $::env(TIMING_REPORT) w]
    puts $report "fault: no scan enable root gate scan_enable_gate in $::env(STAGE_DB)"
    puts $report "result: failed"
    close $report
    error "scan_enable_check: no scan enable root gate"
}

set ends [find_timing_paths -fall_from [get_ports scan_en] -through $root \
    -path_delay max -group_path_count 1000000 -endpoint_path_count 1]

set faults {}
set rows [dict create]
foreach domain [dict keys $capture_clock] {
    dict set rows $domain [dict create pins 0 slack "" pin "" required "" arrival "" clock_early ""]
}
set timed [dict create]
set strays {}
foreach end $ends {
    set pin [get_full_name [get_property $end endpoint]]
    if {![dict exists $wanted $pin]} {
        lappend strays $pin
        continue
    }
    dict set timed $pin 1
    set domain [pin_domain [dict get $wanted $pin]]
    set clock [get_property $end endpoint_clock]
    set clock [expr {$clock eq "" ? "none" : [get_full_name $clock]}]
    if {![dict exists $capture_clock $domain]} {
        lappend faults "$pin has no domain"
        continue
    }
    if {$clock ne [dict get $capture_clock $domain]} {
        lappend faults "$pin of $domain is captured by $clock"
        continue
    }
    set slack [get_property $end slack]
    set row [dict get $rows $domain]
    dict incr row pins
    set clock_early [get_property [get_property $end endpoint_clock_pin] arrival_min_rise]
    if {[dict get $row clock_early] eq "" || $clock_early < [dict get $row clock_early]} {
        dict set row clock_early $clock_early
    }
    if {[dict get $row slack] eq "" || $slack < [dict get $row slack]} {
        dict set row slack $slack
        dict set row pin $pin
        set last [lindex [get_property $end points] end]
        dict set row required [get_property $last required]
        dict set row arrival [get_property $last arrival]
    }
    dict set rows $domain $row
}

if {[llength $strays] > 0} {
    lappend faults "[llength $strays] bounded pins are not scan enable pins, the first [lindex $strays 0]"
}
set unbounded {}
foreach pin [lsort [dict keys $wanted]] {
    if {![dict exists $timed $pin]} {
        lappend unbounded $pin
    }
}
if {[llength $unbounded] > 0} {
    lappend faults "[llength $unbounded] scan enable pins without a bound, the first [lindex $unbounded 0]"
}

# -----------------------------------------------------------------------------
# Clock latency left out of the bound
# -----------------------------------------------------------------------------

# The bound ignores clock latency, which holds while the fall's wire to the
# OCC's first synchronizer flop and the gated clock's arrival at the scan
# enable pins outweigh that flop's own clock arrival. The allowance is that
# sum at its worst and must not fall below the margin that the constraints
# take off the bound for it.
if {![info exists ::scan_enable_latency_margin]} {
    error "scan_enable_check: the constraints set no scan_enable_latency_margin"
}
set allowances [dict create]
foreach {domain occ} {clk_core u_core_occ clk_dac u_dac_occ} {
    set sync_data  [get_pins $occ.u_scan_en_sync.stage1*/D]
    set sync_clock [get_pins $occ.u_scan_en_sync.stage1*/CLK]
    set wire [lindex [find_timing_paths -fall_from [get_ports scan_en] -to $sync_data -path_delay min -unconstrained] 0]
    set clock_early [dict get $rows $domain clock_early]
    if {$wire eq "" || $clock_early eq ""} {
        lappend faults "$domain: no path to the synchronizer or no gated clock to weigh"
        continue
    }
    set sync_late [get_property $sync_clock arrival_max_rise]
    set wire_delay [get_property [lindex [get_property $wire points] end] arrival]
    set allowance [expr {$wire_delay + $clock_early - $sync_late}]
    dict set allowances $domain [list $wire_delay $sync_late $clock_early $allowance]
    if {$allowance < -$::scan_enable_latency_margin} {
        lappend faults "$domain: clock latency allowance [format %.3f $allowance] ns,\
            below [format %.3f [expr {-$::scan_enable_latency_margin}]] ns, the bound's margin"
    }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set report [open $::env(TIMING_REPORT) w]
puts $report "scan_en fall to SCE, capture mode, slow corner, $wires wires, $::env(SPEED_GRADE) MHz grade"
puts $report "layout $::env(STAGE_DB)"
puts $report "constraints $::env(TIMING_SDC)"
puts $report "scan enable pins [dict size $wanted], spare flops left out $spare_count"
puts $report ""
puts $report [format "%-9s %-9s %8s %6s %8s %8s %8s  %s" domain clock bound pins setup arrival slack "worst pin"]
foreach domain [dict keys $capture_clock] {
    set clock [dict get $capture_clock $domain]
    set bound [format %.3f $::scan_enable_bound($clock)]
    set row [dict get $rows $domain]
    if {[dict get $row pins] == 0} {
        lappend faults "$domain: no scan enable pin found"
        puts $report [format "%-9s %-9s %8s %6d %8s %8s %8s  %s" $domain $clock $bound 0 - - - -]
        continue
    }
    set slack [dict get $row slack]
    if {$slack < 0} {
        lappend faults "$domain: slack [format %.3f $slack] ns at [dict get $row pin]"
    }
    puts $report [format "%-9s %-9s %8s %6d %8.3f %8.3f %8.3f  %s" $domain $clock $bound [dict get $row pins] \
        [expr {$bound - [dict get $row required]}] [dict get $row arrival] $slack [dict get $row pin]]
}
puts $report ""
puts $report "Clock latency left out of the bound: wire to the first synchronizer flop (early),"
puts $report "that flop's clock (late), the earliest clock at a scan enable pin's register, and the"
puts $report "allowance, the first plus the third less the second, which must be at least"
puts $report "[format %.3f [expr {-$::scan_enable_latency_margin}]] ns, the margin taken off the bound"
puts $report [format "%-9s %8s %8s %8s %10s" domain wire sync gated allowance]
dict for {domain figures} $allowances {
    puts $report [format "%-9s %8.3f %8.3f %8.3f %10.3f" $domain {*}$figures]
}
puts $report ""
foreach fault $faults {
    puts $report "fault: $fault"
}
if {[llength $faults] == 0} {
    puts $report "result: met in every domain"
} else {
    puts $report "result: failed"
}
close $report

set paths [open $::env(TIMING_PATHS) w]
close $paths
foreach clock [lsort -unique [dict values $capture_clock]] {
    report_checks -fall_from [get_ports scan_en] -through $root -to [get_clocks $clock] \
        -path_delay max -format full_clock_expanded -digits 3 >> $::env(TIMING_PATHS)
}

if {[llength $faults] > 0} {
    error "scan_enable_check: [join $faults {; }]"
}
