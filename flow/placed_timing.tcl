# -----------------------------------------------------------------------------
# placed_timing.tcl
# Slow-corner setup timing of the placed design by mode
# -----------------------------------------------------------------------------

# The placed database is timed in one mode at the slow corner only, with the
# sign-off constraints of that mode, ideal clocks and wires estimated from the
# placement.
read_db $::env(PLACED_DB)

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

read_sdc $::env(TIMING_SDC)

# Wire values of the flow's slow corner (layer_rc.tcl)
set ::env(LAYER_RC_CORNER) slow
source flow/layer_rc.tcl
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Worst slack by path group
# -----------------------------------------------------------------------------

set report [open $::env(TIMING_REPORT) w]
puts $report [format "%-16s %10s %12s %10s %10s" group wns_ns tns_ns failing under_1ns]
foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} {
        continue
    }
    set paths [find_timing_paths -path_delay max -path_group [list $group] -sort_by_slack \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set tight [llength [find_timing_paths -path_delay max -path_group [list $group] \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 1.0]]
    set worst_path [lindex [find_timing_paths -path_delay max -path_group [list $group] \
        -sort_by_slack -group_path_count 1] 0]
    if {$worst_path eq ""} {
        continue
    }
    set worst [get_property $worst_path slack]
    set total 0.0
    foreach path $paths {
        set total [expr {$total + [get_property $path slack]}]
    }
    puts $report [format "%-16s %10.3f %12.3f %10d %10d" $group $worst $total [llength $paths] $tight]
}
close $report

# -----------------------------------------------------------------------------
# Worst paths
# -----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $::env(TIMING_PATHS)
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end \
    -digits 3 >> $::env(TIMING_PATHS)

# The SRAM reads bind clk_core, so the worst path that starts at a register
# follows for each group
set register_starts {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend register_starts $pin
    }
}
set report [open $::env(TIMING_REPORT) a]
puts $report ""
puts $report [format "%-16s %10s  %s" group wns_ns "worst path from a register"]
foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} {
        continue
    }
    set path [lindex [find_timing_paths -path_delay max -from $register_starts -path_group [list $group] \
        -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} {
        continue
    }
    puts $report [format "%-16s %10.3f  %s -> %s" $group [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
report_checks -path_delay max -from $register_starts -group_path_count 3 -format full_clock_expanded \
    -digits 3 >> $::env(TIMING_PATHS)
