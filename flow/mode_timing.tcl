# -----------------------------------------------------------------------------
# mode_timing.tcl
# Setup and hold slack of one stage by mode and corner
# -----------------------------------------------------------------------------

# One mode at one corner, with the sign-off constraints of that mode and the
# built clock tree. Wires are estimated from the placement before routing and
# extracted after it.
set platform $::env(PLATFORM_DIR)
read_db $::env(STAGE_DB)

switch $::env(TIMING_CORNER) {
    slow {
        read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
        read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
    }
    fast {
        read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
        read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
    }
    default {
        error "mode_timing: unknown corner $::env(TIMING_CORNER)"
    }
}

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
# Wire values of the flow at this corner (layer_rc.tcl)
set ::env(LAYER_RC_CORNER) $::env(TIMING_CORNER)
source flow/layer_rc.tcl
if {[info exists ::env(TIMING_EXTRACTION_RULES)]} {
    # Extracted parasitics reach the timer only through a SPEF
    set spef [file rootname [file normalize $::env(TIMING_REPORT)]].spef
    extract_parasitics -ext_model_file $::env(TIMING_EXTRACTION_RULES)
    write_spef $spef
    read_spef $spef
    file delete $spef
} else {
    estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Worst and total slack by path group
# -----------------------------------------------------------------------------

set report [open $::env(TIMING_REPORT) w]
puts $report [format "%-16s %10s %12s %8s %10s %12s %8s" \
    group setup_wns setup_tns failing hold_wns hold_tns failing]
set rows 0
foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} {
        continue
    }
    set figures {}
    foreach delay {max min} {
        set worst_path [lindex [find_timing_paths -path_delay $delay -path_group [list $group] \
            -sort_by_slack -group_path_count 1] 0]
        if {$worst_path eq ""} {
            lappend figures - - 0
            continue
        }
        set total 0.0
        set failing [find_timing_paths -path_delay $delay -path_group [list $group] \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
        foreach path $failing {
            set total [expr {$total + [get_property $path slack]}]
        }
        lappend figures [format %.3f [get_property $worst_path slack]] [format %.3f $total] [llength $failing]
    }
    puts $report [format "%-16s %10s %12s %8s %10s %12s %8s" $group {*}$figures]
    incr rows
}
close $report
if {$rows == 0} {
    error "mode_timing: no path group timed"
}

report_checks -path_delay max -group_path_count 2 -format full_clock_expanded -digits 3 > $::env(TIMING_PATHS)
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded -digits 3 >> $::env(TIMING_PATHS)
