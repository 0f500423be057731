# -----------------------------------------------------------------------------
# power_estimate.tcl
# Power of one layout stage with simulated activity
# -----------------------------------------------------------------------------

read_db $::env(POWER_DB)

# -----------------------------------------------------------------------------
# Netlist of the stage
# -----------------------------------------------------------------------------

# Cells without logic (fill, decoupling, antenna diodes, taps) stay out of the
# simulated netlist, as they do in the flow's own final netlist
if {$::env(POWER_STEP) eq "netlist"} {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals 0
            foreach term [$master getMTerms] {
                if {[$term getSigType] ni {POWER GROUND}} {
                    incr signals
                }
            }
            set type [$master getType]
            if {$signals == 0 || $type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}
                || [string match ENDCAP* $type]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $::env(POWER_NETLIST)
    puts "power_estimate: netlist of [llength [[ord::get_db_block] getInsts]] instances, without [llength $physical] kinds of cell"
    exit 0
}

# -----------------------------------------------------------------------------
# Libraries, constraints and wires at the typical corner
# -----------------------------------------------------------------------------

foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}

# The constraints propagate the clocks once a tree is built
set ::clock_tree_built [expr {$::env(POWER_STAGE) ne "place"}]
read_sdc $::env(POWER_SDC)

set ::env(LAYER_RC_CORNER) typ
source flow/layer_rc.tcl

switch $::env(POWER_PARASITICS) {
    placement {
        estimate_parasitics -placement
    }
    global_routing {
        estimate_parasitics -global_routing
    }
    spef {
        read_spef $::env(POWER_SPEF)
    }
    extract {
        # Extracted parasitics reach the timer only through a SPEF
        set spef [file rootname $::env(POWER_TOTALS)].spef
        extract_parasitics -ext_model_file $::env(POWER_EXTRACTION_RULES)
        write_spef $spef
        read_spef $spef
    }
    default {
        error "power_estimate: unknown parasitics $::env(POWER_PARASITICS)"
    }
}

# -----------------------------------------------------------------------------
# Activity
# -----------------------------------------------------------------------------

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)

sta::redirect_string_begin
report_activity_annotation -report_unannotated
set annotation [sta::redirect_string_end]

set pins 0
set annotated 0
set unannotated {}
set listing 0
foreach line [split $annotation "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {$listing} {
        if {[llength $words] == 1} {
            lappend unannotated [lindex $words 0]
        }
    } elseif {[string match {Unannotated pins:*} $line]} {
        set listing 1
    } elseif {[llength $words] == 2 && [string is integer -strict [lindex $words 1]]} {
        incr pins [lindex $words 1]
        if {[lindex $words 0] eq "saif"} {
            set annotated [lindex $words 1]
        }
    }
}
if {$pins == 0} {
    error "power_estimate: no pin counted in the annotation report"
}

# Clock pins must take the simulated activity, so that gated and stopped
# clocks count
set clock_pins {}
set unannotated_file [open $::env(POWER_UNANNOTATED) w]
foreach name $unannotated {
    set pin [get_pins -quiet $name]
    set clock [expr {$pin ne "" && [get_property $pin is_clock]}]
    if {$clock} {
        lappend clock_pins $name
    }
    puts $unannotated_file [format "%-60s %s" $name [expr {$clock ? "clock" : "data"}]]
}
close $unannotated_file

# -----------------------------------------------------------------------------
# Power by group
# -----------------------------------------------------------------------------

set scene [sta::cmd_scene]
report_power -digits 4 > $::env(POWER_REPORT)

set groups {total sequential combinational clock macro pad}
set values [sta::design_power $scene]
if {[llength $values] != 4 * [llength $groups]} {
    error "power_estimate: the design's power has [llength $values] values, not [expr {4 * [llength $groups]}]"
}
foreach group $groups {
    set power($group) [lrange $values 0 3]
    set values [lrange $values 4 end]
}

# -----------------------------------------------------------------------------
# Power by instance
# -----------------------------------------------------------------------------

set instances [open $::env(POWER_INSTANCES).new w]
puts $instances "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set rows 0
set instance_sum 0.0
foreach inst [get_cells *] {
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    puts $instances [join [list [get_full_name $inst] [get_property $inst ref_name] \
        $internal $switching $leakage $total] "\t"]
    set instance_sum [expr {$instance_sum + $total}]
    incr rows
}
close $instances

# -----------------------------------------------------------------------------
# Default groups beside state groups
# -----------------------------------------------------------------------------

# The kit gives the clock pins of its registers a default internal power
# group beside the groups of their states. This session counts only the
# group of the state, and the sign-off adds the default on top (run R11: the
# same 5.98 uW more on every idle flop of clk_dac). That sum is reported
# beside the estimate, from the table of scripts/liberty_default_power.py.
proc table_value {index values slew} {
    if {[llength $index] == 0} {
        return [lindex $values 0]
    }
    set last [expr {[llength $index] - 2}]
    set segment 0
    while {$segment < $last && $slew > [lindex $index [expr {$segment + 1}]]} {
        incr segment
    }
    set x0 [lindex $index $segment]
    set x1 [lindex $index [expr {$segment + 1}]]
    set y0 [lindex $values $segment]
    set y1 [lindex $values [expr {$segment + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

set defaults [dict create]
set file [open $::env(POWER_DEFAULT_GROUPS)]
foreach line [split [read $file] "\n"] {
    if {[string match #* $line] || [llength $line] != 7} {
        continue
    }
    lassign $line cell pin clock rise_index rise fall_index fall
    foreach name {rise_index rise fall_index fall} {
        set $name [expr {[set $name] eq "-" ? {} : [split [set $name] ,]}]
    }
    dict lappend defaults $cell [list $pin $rise_index $rise $fall_index $fall]
}
close $file
if {[dict size $defaults] == 0} {
    error "power_estimate: $::env(POWER_DEFAULT_GROUPS) lists no default group"
}

set clock_defaults 0.0
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    if {![dict exists $defaults $cell]} {
        continue
    }
    foreach entry [dict get $defaults $cell] {
        lassign $entry pin rise_index rise fall_index fall
        set pin_object [get_pins -quiet "[get_full_name $inst]/$pin"]
        if {$pin_object eq "" || ![get_property $pin_object is_clock]} {
            continue
        }
        set density [lindex [get_property $pin_object activity] 0]
        if {$::clock_tree_built} {
            set rise_slew [get_property $pin_object slew_max_rise]
            set fall_slew [get_property $pin_object slew_max_fall]
        } else {
            # Ideal clocks reach the registers with no transition
            set rise_slew 0.0
            set fall_slew 0.0
        }
        set energy [expr {0.5 * ([table_value $rise_index $rise $rise_slew]
                                 + [table_value $fall_index $fall $fall_slew])}]
        set clock_defaults [expr {$clock_defaults + $density * $energy * 1e-12}]
    }
}

set design_instances [llength [[ord::get_db_block] getInsts]]
if {$rows != $design_instances} {
    error "power_estimate: $rows instances reported of $design_instances"
}
set total [lindex $power(total) 3]
if {$total <= 0.0 || abs($instance_sum - $total) > 1e-3 * $total} {
    error "power_estimate: the instances add up to $instance_sum W, the design to $total W"
}

# -----------------------------------------------------------------------------
# Totals
# -----------------------------------------------------------------------------

set window [dict create]
set file [open $::env(POWER_WINDOW)]
foreach line [split [read $file] "\n"] {
    if {[llength $line] == 2} {
        dict set window {*}$line
    }
}
close $file
if {![dict exists $window duration_ns] || [dict get $window duration_ns] <= 0} {
    error "power_estimate: $::env(POWER_WINDOW) gives no window"
}

set fraction [expr {double($annotated) / $pins}]
set totals [open $::env(POWER_TOTALS).new w]
puts $totals [format "%-26s %s" stage $::env(POWER_STAGE)]
puts $totals [format "%-26s %s" parasitics $::env(POWER_PARASITICS)]
puts $totals [format "%-26s %s" activity $::env(POWER_ACTIVITY)]
foreach key {from_ns to_ns duration_ns} {
    puts $totals [format "%-26s %s" window_$key [dict get $window $key]]
}
puts $totals [format "%-26s %.4f" power_mw [expr {1e3 * $total}]]
foreach {key index} {internal 0 switching 1 leakage 2} {
    puts $totals [format "%-26s %.4f" ${key}_power_mw [expr {1e3 * [lindex $power(total) $index]}]]
}
foreach group {clock sequential combinational macro pad} {
    puts $totals [format "%-26s %.4f" ${group}_power_mw [expr {1e3 * [lindex $power($group) 3]}]]
}
puts $totals [format "%-26s %.4f" clock_pin_defaults_mw [expr {1e3 * $clock_defaults}]]
puts $totals [format "%-26s %.4f" power_with_clock_pin_defaults_mw [expr {1e3 * ($total + $clock_defaults)}]]
puts $totals [format "%-26s %.1f" energy_nj [expr {$total * [dict get $window duration_ns]}]]
puts $totals [format "%-26s %d" instances $rows]
puts $totals [format "%-26s %d" pins $pins]
puts $totals [format "%-26s %d" pins_annotated $annotated]
puts $totals [format "%-26s %.5f" annotated_fraction $fraction]
puts $totals [format "%-26s %d" clock_pins_unannotated [llength $clock_pins]]
close $totals

if {$fraction < $::env(POWER_MIN_ANNOTATED)} {
    error [format "power_estimate: %.2f%% of the pins annotated from %s, under %.0f%%; is %s its scope?" \
        [expr {100.0 * $fraction}] $::env(POWER_ACTIVITY) [expr {100.0 * $::env(POWER_MIN_ANNOTATED)}] \
        $::env(POWER_SCOPE)]
}
if {[llength $clock_pins] > 0} {
    error "power_estimate: [llength $clock_pins] clock pins without simulated activity, such as [lindex $clock_pins 0]"
}
file rename -force $::env(POWER_INSTANCES).new $::env(POWER_INSTANCES)
file rename -force $::env(POWER_TOTALS).new $::env(POWER_TOTALS)
puts [format "power_estimate: %.3f mW over %s ns, %.2f%% of the pins annotated" \
    [expr {1e3 * $total}] [dict get $window duration_ns] [expr {100.0 * $fraction}]]
