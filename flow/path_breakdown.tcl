# -----------------------------------------------------------------------------
# path_breakdown.tcl
# Worst path groups of each clock domain in one mode
# -----------------------------------------------------------------------------

# Loaded as mode_timing.tcl loads a stage: the mode's constraints with the
# built clock tree, the corner's libraries and wire values, and extracted
# parasitics when extraction rules are given.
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
        error "path_breakdown: unknown corner $::env(TIMING_CORNER)"
    }
}

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set ::env(LAYER_RC_CORNER) $::env(TIMING_CORNER)
source flow/layer_rc.tcl
if {[info exists ::env(TIMING_EXTRACTION_RULES)]} {
    # Extracted parasitics reach the timer only through a SPEF
    set spef [file rootname [file normalize $::env(PATH_ROWS)]].spef
    extract_parasitics -ext_model_file $::env(TIMING_EXTRACTION_RULES)
    write_spef $spef
    read_spef $spef
    file delete $spef
} else {
    estimate_parasitics -placement
}

set mode $::env(PATH_MODE)
set groups_kept 10
set paths_per_group 200000

# -----------------------------------------------------------------------------
# Names of a path group
# -----------------------------------------------------------------------------

# A register stands for its data and output pins, without the register type
# that synthesis appends, and the last index of a name becomes [*], so the
# bits of one bus join one group. Generate indices stay.
proc group_name {pin} {
    set name [get_full_name $pin]
    if {![get_property $pin is_port]} {
        set cell [get_property $pin instance]
        set master [get_property [get_property $cell liberty_cell] name]
        if {[regexp {^sg13g2_s?d[fl]} $master]} {
            regexp {^(.*)/([^/]+)$} $name -> instance port
            regsub {\$_[A-Z0-9_]+_$} $instance {} instance
            set name [expr {$port in {D Q} ? $instance : "$instance/$port"}]
        }
    }
    regsub {\[[0-9]+\](?=[^\[]*$)} $name {[*]} name
    return $name
}

# launch edge of a path, from the clock edge in the tag of its first point
proc launch_fall {point} {
    set tag [$point tag]
    return [regexp {\S+ v crpr_pin} $tag]
}

proc register_clock_pin {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    foreach other [get_pins -of_objects [get_property $pin instance]] {
        if {[get_property $other is_register_clock]} {
            return $other
        }
    }
    return ""
}

# -----------------------------------------------------------------------------
# One path: depth, cell and wire delay
# -----------------------------------------------------------------------------

proc path_row {path_end period bound} {
    set points [get_property $path_end points]
    set first [lindex $points 0]
    set start [get_property $first pin]
    set arrival [get_property $first arrival]
    set launch_time [expr {[launch_fall $first] ? $period / 2.0 : 0.0}]
    set capture_fall [expr {[[$path_end target_clk_edge] transition] eq "v"}]
    set half [expr {$bound eq "" && [launch_fall $first] != $capture_fall}]

    # Clock latency to the launching register, and its clock-to-output delay.
    # A bound set with -ignore_clock_latency starts at the clock pin at 0.
    set clock_pin [register_clock_pin $start]
    if {$clock_pin ne "" && $bound ne ""} {
        set latency 0.0
        set launch [expr {$arrival - $launch_time}]
        set external 0.0
    } elseif {$clock_pin ne ""} {
        set clock_arrival [get_property $clock_pin arrival_max_rise]
        set latency [expr {$clock_arrival - $launch_time}]
        set launch [expr {$arrival - $clock_arrival}]
        set external 0.0
    } else {
        set latency 0.0
        set launch 0.0
        set external [expr {$arrival - $launch_time}]
    }

    set cells 0
    set cell_delay 0.0
    set wire_delay 0.0
    set previous $arrival
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        set time [get_property $point arrival]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            incr cells
            set cell_delay [expr {$cell_delay + $time - $previous}]
        } else {
            set wire_delay [expr {$wire_delay + $time - $previous}]
        }
        set previous $time
    }

    set slack [get_property $path_end slack]
    if {$bound ne ""} {
        set needed [expr {$bound - $slack}]
    } elseif {$half} {
        set needed [expr {$period - 2.0 * $slack}]
    } else {
        set needed [expr {$period - $slack}]
    }
    return [list $slack [$path_end check_role] [expr {$bound ne "" ? "bound" : ($half ? "half" : "full")}] \
        $cells $previous $latency $launch $external $cell_delay $wire_delay $needed]
}

# -----------------------------------------------------------------------------
# Path groups of each domain
# -----------------------------------------------------------------------------

# A reset pin bounded by set_max_delay keeps its recovery check in the
# asynchronous group, so every path is sorted by its own exception.
proc domain_paths {group clock bounded} {
    set paths {}
    foreach path_end [find_timing_paths -path_delay max -path_group [list $group] \
            -group_path_count $::paths_per_group -endpoint_path_count 1 -sort_by_slack] {
        if {[$path_end is_path_delay] != $bounded} {
            continue
        }
        set capture [$path_end target_clk]
        if {$clock eq "" || ($capture ne "NULL" && [get_name $capture] eq $clock)} {
            lappend paths $path_end
        }
    }
    return $paths
}

proc by_slack {paths} {
    return [lsort -command {apply {{a b} {
        expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths]
}

set rows [open $::env(PATH_ROWS).new w]
puts $rows "# generated-by: flow/path_breakdown.tcl on [file tail $::env(STAGE_DB)], mode $mode, corner $::env(TIMING_CORNER)"

set domains {}
foreach clock [all_clocks] {
    lappend domains [get_name $clock] [get_property $clock period]
}
lappend domains "path delay" ""

set timed 0
foreach {domain period} $domains {
    if {$domain eq "path delay"} {
        set paths [by_slack [concat [domain_paths "path delay" "" 1] [domain_paths asynchronous "" 1]]]
    } else {
        # setup checks of the domain and the recovery checks of its resets
        set paths [by_slack [concat [domain_paths $domain "" 0] [domain_paths asynchronous $domain 0]]]
    }
    if {[llength $paths] == 0} {
        puts "path_breakdown: no path in $domain"
        continue
    }
    incr timed

    set members [dict create]
    set order {}
    set needed_worst ""
    foreach path_end $paths {
        set key [list [group_name [get_property $path_end startpoint]] [group_name [get_property $path_end endpoint]]]
        if {![dict exists $members $key]} {
            lappend order $key
            dict set members $key {}
        }
        dict lappend members $key $path_end
    }

    # The shortest period is taken over every path of the domain, because a
    # half-cycle path needs twice its slack back.
    set worst_path ""
    set half_paths 0
    foreach path_end $paths {
        if {$domain eq "path delay"} {
            break
        }
        set launch_fall [launch_fall [lindex [get_property $path_end points] 0]]
        set capture_fall [expr {[[$path_end target_clk_edge] transition] eq "v"}]
        set slack [get_property $path_end slack]
        set needed [expr {$launch_fall != $capture_fall ? $period - 2.0 * $slack : $period - $slack}]
        incr half_paths [expr {$launch_fall != $capture_fall}]
        if {$needed_worst eq "" || $needed > $needed_worst} {
            set needed_worst $needed
            set worst_path $path_end
        }
    }
    if {$domain ne "path delay"} {
        set worst [lindex $paths 0]
        set uncertainty [expr {[$worst target_clk_arrival] + [$worst check_crpr] \
            - [$worst margin] - [$worst data_required_time]}]
        puts $rows [join [list domain $mode $domain [format %.3f $period] [llength $paths] [llength $order] \
            [format %.3f [get_property $worst slack]] [format %.3f $needed_worst] \
            [format %.3f [expr {$uncertainty * 1e9}]] $half_paths \
            [get_full_name [get_property $worst_path startpoint]] \
            [get_full_name [get_property $worst_path endpoint]]] "\t"]
    } else {
        puts $rows [join [list domain $mode $domain - [llength $paths] [llength $order] \
            [format %.3f [get_property [lindex $paths 0] slack]] - - - - -] "\t"]
    }

    set rank 0
    foreach key [lrange $order 0 [expr {$groups_kept - 1}]] {
        incr rank
        set group_paths [dict get $members $key]
        set path_end [lindex $group_paths 0]
        set bound [expr {$domain eq "path delay" ? [expr {[$path_end target_clk_time] * 1e9}] : ""}]
        set figures [path_row $path_end [expr {$period eq "" ? 0.0 : $period}] $bound]
        set formatted {}
        foreach value $figures {
            if {[string is double -strict $value] && ![string is integer -strict $value]} {
                set value [format %.3f $value]
            }
            lappend formatted $value
        }
        puts $rows [join [concat [list group $mode $domain $rank [lindex $key 0] [lindex $key 1] \
            [llength $group_paths]] $formatted [list [get_full_name [get_property $path_end startpoint]] \
            [get_full_name [get_property $path_end endpoint]]]] "\t"]
    }
}
close $rows
if {$timed == 0} {
    error "path_breakdown: no domain timed"
}
file rename -force $::env(PATH_ROWS).new $::env(PATH_ROWS)
