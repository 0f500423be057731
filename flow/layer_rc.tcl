# -----------------------------------------------------------------------------
# layer_rc.tcl
# Wire and via parasitics for the flow's estimates, at the sign-off's corners
# -----------------------------------------------------------------------------

# The platform's values are nominal, with 2 ohm a cut on Via1 to Via4. The
# sign-off extracts each corner afresh: its slow corner carries 12% more
# capacitance than nominal and its fast corner 12% less (the capacitance unit
# of its SPEF files is 1.12 pF and 0.88 pF), and every cut has the
# technology LEF's resistance (20 ohm on Via1 to Via4). With the nominal
# values, repairs left 1x drivers on 100 fF wires in the update engine: the
# flow timed that path at +0.459 ns, the sign-off at +0.079 ns (run R09).
# The platform's values are therefore read here, the cuts take the LEF's
# resistance, and each corner's capacitance is scaled as the sign-off's is.
set layer_rc_scale [dict create slow 1.12 fast 0.88 typ 1.00]

# -----------------------------------------------------------------------------
# The platform's values, recorded rather than set
# -----------------------------------------------------------------------------

set ::layer_rc_calls {}
rename ::set_layer_rc ::layer_rc_set_layer_rc
rename ::set_wire_rc  ::layer_rc_set_wire_rc
proc ::set_layer_rc {args} { lappend ::layer_rc_calls [list layer $args] }
proc ::set_wire_rc  {args} { lappend ::layer_rc_calls [list wire $args] }
set layer_rc_error [catch {source $::env(PLATFORM_DIR)/setRC.tcl} layer_rc_message]
rename ::set_layer_rc {}
rename ::set_wire_rc  {}
rename ::layer_rc_set_layer_rc ::set_layer_rc
rename ::layer_rc_set_wire_rc  ::set_wire_rc
if {$layer_rc_error} {
    error "layer_rc: the platform's values could not be read: $layer_rc_message"
}
if {[llength $::layer_rc_calls] == 0} {
    error "layer_rc: the platform's script set no values"
}

# -----------------------------------------------------------------------------
# Cut resistances from the technology LEF, in ohms
# -----------------------------------------------------------------------------

proc layer_rc_cut_resistances {lef_file} {
    set cuts [dict create]
    set layer ""
    set is_cut 0
    set file [open $lef_file]
    while {[gets $file line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            LAYER {
                set layer [lindex $words 1]
                set is_cut 0
            }
            TYPE {
                set is_cut [expr {$layer ne "" && [lindex $words 1] eq "CUT"}]
            }
            RESISTANCE {
                if {$is_cut && [string is double -strict [lindex $words 1]]} {
                    dict set cuts $layer [lindex $words 1]
                }
            }
            END {
                if {[lindex $words 1] eq $layer} {
                    set layer ""
                    set is_cut 0
                }
            }
        }
    }
    close $file
    return $cuts
}

if {[info exists ::env(TECH_LEF)]} {
    set layer_rc_lef $::env(TECH_LEF)
} else {
    set layer_rc_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
}
set layer_rc_cuts [layer_rc_cut_resistances $layer_rc_lef]

# -----------------------------------------------------------------------------
# Values by corner
# -----------------------------------------------------------------------------

# Replaces the value that follows $option in an argument list
proc layer_rc_replace {arglist option value} {
    set index [lsearch -exact $arglist $option]
    if {$index < 0} {
        return $arglist
    }
    return [lreplace $arglist [expr {$index + 1}] [expr {$index + 1}] $value]
}

# The session's resistance unit is the kilohm
proc layer_rc_apply {arglist factor cuts corner} {
    lassign $arglist kind values
    set via_index [lsearch -exact $values -via]
    if {$via_index >= 0} {
        set via [lindex $values [expr {$via_index + 1}]]
        if {![dict exists $cuts $via]} {
            error "layer_rc: the technology LEF gives $via no resistance"
        }
        set values [layer_rc_replace $values -resistance [expr {[dict get $cuts $via] * 1e-3}]]
    } else {
        set cap_index [lsearch -exact $values -capacitance]
        if {$cap_index >= 0} {
            set cap [lindex $values [expr {$cap_index + 1}]]
            set values [layer_rc_replace $values -capacitance [expr {$cap * $factor}]]
        }
    }
    if {$corner ne ""} {
        lappend values -corner $corner
    }
    if {$kind eq "layer"} {
        set_layer_rc {*}$values
    } else {
        set_wire_rc {*}$values
    }
}

# A session with one corner loaded names it in LAYER_RC_CORNER, and its
# values are set for all corners at that corner's scale. In the flow's
# sessions, with CORNERS loaded, the values are first set for every corner
# at the nominal scale, so that the database's cut layers carry the LEF's
# resistance, then corner by corner. Extraction after routing takes the
# cuts' resistance from the database, but not the scale.
set layer_rc_corners {}
set layer_rc_single 1.0
if {[info exists ::env(LAYER_RC_CORNER)]} {
    if {![dict exists $layer_rc_scale $::env(LAYER_RC_CORNER)]} {
        error "layer_rc: no capacitance scale for corner $::env(LAYER_RC_CORNER)"
    }
    set layer_rc_single [dict get $layer_rc_scale $::env(LAYER_RC_CORNER)]
} elseif {[info exists ::env(CORNERS)]} {
    set layer_rc_corners $::env(CORNERS)
}
foreach call $::layer_rc_calls {
    layer_rc_apply $call $layer_rc_single $layer_rc_cuts ""
}
foreach corner $layer_rc_corners {
    if {![dict exists $layer_rc_scale $corner]} {
        error "layer_rc: no capacitance scale for corner $corner"
    }
    foreach call $::layer_rc_calls {
        layer_rc_apply $call [dict get $layer_rc_scale $corner] $layer_rc_cuts $corner
    }
}
puts "layer_rc: [llength $::layer_rc_calls] values of the platform, cuts [dict keys $layer_rc_cuts],\
    capacitance x$layer_rc_single for all corners, scaled for [expr {[llength $layer_rc_corners] ? $layer_rc_corners : {no corner}}]"
