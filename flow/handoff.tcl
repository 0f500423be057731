# -----------------------------------------------------------------------------
# handoff.tcl
# Hand-off views of the routed block
# -----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set design   field_regulator

proc fail {message} {
    puts stderr "handoff: $message"
    exit 1
}

proc corner_libraries {corner} {
    global platform
    switch $corner {
        slow {
            return [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib]
        }
        fast {
            return [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib]
        }
        default {
            fail "unknown corner $corner"
        }
    }
}

# -----------------------------------------------------------------------------
# Constraint files
# -----------------------------------------------------------------------------

# Lines and whole commands of an SDC file, in order. Each command carries its
# name and the comment block right above it, or above the group that it ends.
proc sdc_items {path} {
    set channel [open $path]
    set lines [split [read $channel] "\n"]
    close $channel
    set items {}
    set reason {}
    set after_comment 0
    set pending ""
    foreach line $lines {
        if {$pending eq ""} {
            set text [string trim $line]
            if {$text eq ""} {
                set reason {}
                set after_comment 0
                lappend items [list line $line {} {}]
                continue
            }
            if {[string index $text 0] eq "#"} {
                if {!$after_comment} {
                    set reason {}
                }
                set words [string trim [string range $text 1 end]]
                if {![regexp {^-*$} $words]} {
                    lappend reason $words
                }
                set after_comment 1
                lappend items [list line $line {} {}]
                continue
            }
            set pending $line
        } else {
            append pending "\n" $line
        }
        if {[info complete $pending] && ![regexp {(^|[^\\])(\\\\)*\\$} $pending]} {
            regexp {^\s*(\S+)} $pending -> name
            lappend items [list command $pending $reason $name]
            set pending ""
            set after_comment 0
        }
    }
    if {$pending ne ""} {
        fail "$path ends inside a command"
    }
    return $items
}

# -----------------------------------------------------------------------------
# Exceptions and their reasons
# -----------------------------------------------------------------------------

set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path
    set_case_analysis set_disable_timing set_clock_groups}
set valued_options {-from -to -through -rise_from -rise_to -fall_from -fall_to
    -rise_through -fall_through -group -name -comment}

# A command's arguments as the timer sees them: objects by their full names,
# numbers as numbers, and options apart from positional values
proc exception_form {name text} {
    global valued_options
    rename ::$name ::handoff_original
    proc ::$name {args} {
        return $args
    }
    try {
        set words [uplevel #0 $text]
    } finally {
        rename ::$name {}
        rename ::handoff_original ::$name
    }

    set flags {}
    set options {}
    set positionals {}
    for {set i 0} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        if {[regexp {^-[a-z_]+$} $word]} {
            if {$word in $valued_options} {
                incr i
                dict lappend options $word [argument_token [lindex $words $i]]
            } else {
                lappend flags $word
            }
        } else {
            lappend positionals [argument_token $word]
        }
    }
    return [dict create command $name flags [lsort $flags] options $options positionals $positionals]
}

proc argument_token {word} {
    set handles [concat {*}$word]
    if {[llength $handles] > 0 && [llength [lsearch -all -not -regexp $handles {^_[0-9a-f]+_p_[A-Za-z]+$}]] == 0} {
        set names {}
        foreach handle $handles {
            regexp {_p_([A-Za-z]+)$} $handle -> type
            lappend names "$type:[get_full_name $handle]"
        }
        return [list objects [lsort -unique $names]]
    }
    if {[string is double -strict $word]} {
        return [list number $word]
    }
    return [list text $word]
}

# The timer merges exceptions that differ only in their start or end points,
# so a written exception covers every source exception whose objects it holds
proc token_covers {wide narrow} {
    lassign $wide wide_kind wide_value
    lassign $narrow narrow_kind narrow_value
    if {$wide_kind ne $narrow_kind} {
        return 0
    }
    switch $wide_kind {
        objects {
            foreach name $narrow_value {
                if {$name ni $wide_value} {
                    return 0
                }
            }
            return 1
        }
        number {
            return [expr {abs($wide_value - $narrow_value) < 1e-3}]
        }
        default {
            return [expr {$wide_value eq $narrow_value}]
        }
    }
}

proc tokens_cover {wide narrow} {
    if {[llength $wide] != [llength $narrow]} {
        return 0
    }
    foreach wide_token $wide narrow_token $narrow {
        if {![token_covers $wide_token $narrow_token]} {
            return 0
        }
    }
    return 1
}

proc exception_covers {written source} {
    foreach key {command flags} {
        if {[dict get $written $key] ne [dict get $source $key]} {
            return 0
        }
    }
    set written_options [dict get $written options]
    set source_options [dict get $source options]
    if {[lsort [dict keys $written_options]] ne [lsort [dict keys $source_options]]} {
        return 0
    }
    dict for {option tokens} $source_options {
        if {![tokens_cover [dict get $written_options $option] $tokens]} {
            return 0
        }
    }
    return [tokens_cover [dict get $written positionals] [dict get $source positionals]]
}

# Exceptions of a file and the files it sources, each with its reason
proc source_exceptions {path} {
    global exception_commands
    set found {}
    foreach item [sdc_items $path] {
        lassign $item kind text reason name
        if {$kind ne "command"} {
            continue
        }
        if {[regexp {^\s*source\s+(\S+\.sdc)\s*$} $text -> file]} {
            lappend found {*}[source_exceptions $file]
        } elseif {$name in $exception_commands} {
            lappend found [list [exception_form $name $text] $reason $path]
        }
    }
    return $found
}

set step $::env(HANDOFF_STEP)
if {$step ni {parasitics abstract strip constraints model check}} {
    fail "unknown step $step"
}

# -----------------------------------------------------------------------------
# Parasitics of one corner
# -----------------------------------------------------------------------------

# IHP's extraction rules hold one nominal model. Wire capacitance is taken
# 12% up at the slow corner and 12% down at the fast one, as in the block's
# sign-off, by the capacitance unit of each SPEF.
if {$step eq "parasitics"} {
    switch $::env(HANDOFF_CORNER) {
        slow    { set capacitance_unit "*C_UNIT 1.12 PF" }
        fast    { set capacitance_unit "*C_UNIT 0.88 PF" }
        default { fail "unknown corner $::env(HANDOFF_CORNER)" }
    }

    read_db $::env(HANDOFF_DB)
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set nominal $::env(HANDOFF_SPEF).nominal
    write_spef $nominal

    set input [open $nominal]
    set output [open $::env(HANDOFF_SPEF).new w]
    set scaled 0
    while {!$scaled && [gets $input line] >= 0} {
        if {[string match "\\*C_UNIT *" $line]} {
            if {$line ne "*C_UNIT 1 PF"} {
                fail "unexpected capacitance unit in $nominal: $line"
            }
            set line $capacitance_unit
            set scaled 1
        }
        puts $output $line
    }
    if {!$scaled} {
        fail "no capacitance unit in $nominal"
    }
    fcopy $input $output
    close $input
    close $output
    file delete $nominal
    file rename -force $::env(HANDOFF_SPEF).new $::env(HANDOFF_SPEF)
}

# -----------------------------------------------------------------------------
# Abstract and netlist
# -----------------------------------------------------------------------------

if {$step eq "abstract"} {
    read_db $::env(HANDOFF_DB)

    # TopMetal2 belongs to the chip top, so the abstract must leave it free.
    # The flow's fill ends on TopMetal1 and no net is routed above Metal5.
    foreach fill [[ord::get_db_block] getFills] {
        if {[[$fill getTechLayer] getName] eq "TopMetal2"} {
            fail "the block has fill on TopMetal2"
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
                    fail "net [$net getName] has a wire on TopMetal2"
                }
            }
        }
    }
    write_abstract_lef $::env(HANDOFF_LEF)

    # Filler and tap cells hold no logic, so they are left out
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
}

# -----------------------------------------------------------------------------
# Constraints without drivers
# -----------------------------------------------------------------------------

# The top drives the block's inputs with its own cells, so the Liberty views
# are written without the drivers that the block's constraints assume
if {$step eq "strip"} {
    file mkdir $::env(HANDOFF_SDC_COPY)
    foreach path $::env(HANDOFF_SDC_FILES) {
        set kept {}
        foreach item [sdc_items $path] {
            lassign $item kind text comment name
            if {$name eq "set_driving_cell"} {
                continue
            }
            lappend kept $text
        }
        set output [open [file join $::env(HANDOFF_SDC_COPY) [file tail $path]] w]
        puts -nonewline $output [join $kept "\n"]
        close $output
    }
}

# -----------------------------------------------------------------------------
# Constraints of one mode
# -----------------------------------------------------------------------------

# Both corners are loaded, so the reference pin of each port budget suits
# both. The reason above each exception of the project's files is written
# above the exception as the timer writes it.
if {$step eq "constraints"} {
    set mode $::env(HANDOFF_MODE)
    read_db $::env(HANDOFF_DB)
    define_corners slow fast
    foreach corner {slow fast} {
        foreach library [corner_libraries $corner] {
            read_liberty -corner $corner $library
        }
        read_spef -corner $corner $::env(HANDOFF_SPEF_[string toupper $corner])
    }

    set ::clock_tree_built 1
    cd $::env(HANDOFF_SDC_ROOT)
    read_sdc constraints/$mode.sdc
    set sources [source_exceptions constraints/$mode.sdc]

    set written $::env(HANDOFF_SDC).written
    write_sdc $written
    set lines [list "# Constraints of the $mode mode as the timer reads them from" \
        "# constraints/$mode.sdc, with the reason of each exception above it"]
    set missing {}
    foreach item [sdc_items $written] {
        lassign $item kind text comment name

        # A driving cell is written with the library of the first corner. The
        # library is left out, so that each corner takes its own cell.
        if {$name eq "set_driving_cell"} {
            regsub { -library \S+} $text {} text
        }

        if {$name in $exception_commands} {
            set form [exception_form $name $text]
            set shown [string range [regsub -all {\\\n\s*} $text " "] 0 119]
            set reasons {}
            foreach source $sources {
                lassign $source source_form reason path
                if {![exception_covers $form $source_form]} {
                    continue
                }
                if {$reason eq ""} {
                    lappend missing "$path: $shown"
                } elseif {$reason ni $reasons} {
                    lappend reasons $reason
                }
            }
            if {$reasons eq ""} {
                lappend missing "no source: $shown"
            }
            lappend lines ""
            foreach reason $reasons {
                if {$reason ne [lindex $reasons 0]} {
                    lappend lines "#"
                }
                foreach words $reason {
                    lappend lines "# $words"
                }
            }
        }
        lappend lines $text
    }
    if {$missing ne ""} {
        fail "exceptions without a written reason in the $mode mode:\n  [join [lsort -unique $missing] "\n  "]"
    }
    set output [open $::env(HANDOFF_SDC).new w]
    puts -nonewline $output [join $lines "\n"]
    close $output
    file delete $written
    file rename -force $::env(HANDOFF_SDC).new $::env(HANDOFF_SDC)
}

# -----------------------------------------------------------------------------
# Liberty view of one mode at one corner
# -----------------------------------------------------------------------------

# Only the view's own corner is loaded. With the slow corner loaded too, the
# fast view gets the slow minimum periods, so HANDOFF_LOADED names more than
# one corner only for the check's bad input.
if {$step eq "model"} {
    set mode $::env(HANDOFF_MODE)
    set corner $::env(HANDOFF_CORNER)
    set loaded [expr {[info exists ::env(HANDOFF_LOADED)] ? $::env(HANDOFF_LOADED) : $corner}]
    read_db $::env(HANDOFF_DB)
    define_corners {*}$loaded
    foreach name $loaded {
        foreach library [corner_libraries $name] {
            read_liberty -corner $name $library
        }
        read_spef -corner $name $::env(HANDOFF_SPEF_[string toupper $name])
    }

    set ::clock_tree_built 1
    cd $::env(HANDOFF_SDC_ROOT)
    read_sdc constraints/$mode.sdc

    write_timing_model -corner $corner -library_name ${design}_${mode}_$corner \
        -cell_name $design $::env(HANDOFF_LIB).new
    file rename -force $::env(HANDOFF_LIB).new $::env(HANDOFF_LIB)
}

# -----------------------------------------------------------------------------
# Check of the two Liberty views of one mode
# -----------------------------------------------------------------------------

# Both views are read back and linked under a netlist that instantiates
# the block. Their ports must be those of the netlist view, and the fast
# view must be faster than the slow one in clock-to-output and in the
# minimum period of every clock.
if {$step eq "check"} {
    set mode $::env(HANDOFF_MODE)
    define_corners slow fast
    read_liberty -corner slow $::env(HANDOFF_SLOW_VIEW)
    read_liberty -corner fast $::env(HANDOFF_FAST_VIEW)

    # Ports of the netlist view
    set channel [open $::env(HANDOFF_NETLIST)]
    set declarations {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*);} \
                $line -> direction high low name]} {
            lappend declarations [list $direction $high $low $name]
        } elseif {[llength $declarations] > 0} {
            break
        }
    }
    close $channel
    if {[llength $declarations] == 0} {
        fail "no port declarations in $::env(HANDOFF_NETLIST)"
    }
    set netlist_ports {}
    foreach declaration $declarations {
        lassign $declaration direction high low name
        if {$high eq ""} {
            lappend netlist_ports $name
        } else {
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                lappend netlist_ports "$name\[$bit\]"
            }
        }
    }
    set netlist_ports [lsort $netlist_ports]

    foreach corner {slow fast} {
        set library ${design}_${mode}_$corner
        if {[get_libs -quiet $library] eq ""} {
            fail "the $corner view holds no library $library"
        }
        set view_ports [lsort [lmap pin [get_lib_pins $library/$design/*] {get_name $pin}]]
        set absent {}
        foreach port $netlist_ports {
            if {$port ni $view_ports} {
                lappend absent $port
            }
        }
        set extra {}
        foreach port $view_ports {
            if {$port ni $netlist_ports} {
                lappend extra $port
            }
        }
        if {$absent ne "" || $extra ne ""} {
            fail "$library: ports not in the view: [lrange $absent 0 9], ports not in the netlist: [lrange $extra 0 9]"
        }
        dict set port_count $corner [llength $view_ports]
    }

    # Block under a test netlist
    set names [lmap declaration $declarations {lindex $declaration 3}]
    set text "module handoff_check ([join $names {, }]);\n"
    foreach declaration $declarations {
        lassign $declaration direction high low name
        append text [expr {$high eq "" ? "  $direction $name;\n" : "  $direction \[$high:$low\] $name;\n"}]
    }
    append text "  $design block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);\n"
    append text "endmodule\n"
    set channel [open $::env(HANDOFF_WRAPPER) w]
    puts -nonewline $channel $text
    close $channel
    read_verilog $::env(HANDOFF_WRAPPER)
    link_design handoff_check

    # Every clock of the view at 100 ns, so no arc reaches a second edge. The
    # clocks are propagated, since an ideal clock starts the view's arcs at
    # minus its internal clock latency.
    set clocks [lmap pin [get_lib_pins -filter "is_clock==1" ${design}_${mode}_slow/$design/*] {get_name $pin}]
    if {$clocks eq ""} {
        fail "no clock pin in the slow view"
    }
    foreach clock $clocks {
        create_clock -name $clock -period 100.0 [get_ports $clock]
        set_output_delay 0.0 -clock $clock -add_delay [get_ports dac_data*]
    }
    set_propagated_clock [all_clocks]

    # Clock-to-output at dac_data and minimum periods by corner
    foreach corner {slow fast} {
        set path [lindex [find_timing_paths -path_delay max -to [get_ports dac_data*] \
            -sort_by_slack -scene $corner] 0]
        if {$path eq ""} {
            fail "no clocked path to dac_data at the $corner corner"
        }
        dict set output_delay $corner [get_property $path arrival]

        with_output_to_variable text [list report_check_types -min_period -verbose -scenes $corner \
            -max_count 100 -digits 4]
        set pin ""
        foreach line [split $text "\n"] {
            if {[regexp {^Pin:\s+block/(\S+)} $line -> pin]} {
                continue
            }
            if {$pin ne "" && [regexp {^\s*(-?[0-9.]+)\s+min period} $line -> value]} {
                dict set minimum_period $corner $pin [expr {abs($value)}]
                set pin ""
            }
        }
    }

    set failures {}
    set slow_delay [dict get $output_delay slow]
    set fast_delay [dict get $output_delay fast]
    if {!($fast_delay < $slow_delay)} {
        lappend failures "dac_data clock-to-output at fast $fast_delay ns is not below slow $slow_delay ns"
    }
    if {![info exists minimum_period] || ![dict exists $minimum_period slow]} {
        fail "no minimum period check in the slow view"
    }
    dict for {pin slow_period} [dict get $minimum_period slow] {
        if {![dict exists $minimum_period fast $pin]} {
            lappend failures "no minimum period at $pin in the fast view"
        } elseif {!([dict get $minimum_period fast $pin] < $slow_period)} {
            lappend failures "minimum period of $pin at fast [dict get $minimum_period fast $pin] ns is not below slow $slow_period ns"
        }
    }

    set report [open $::env(HANDOFF_REPORT) w]
    set pins [lsort [dict keys [dict get $minimum_period slow]]]
    puts $report [format "%-8s %6s %14s %s" corner ports dac_data_ns [join [lmap pin $pins {format %14s ${pin}_min_ns}] " "]]
    foreach corner {slow fast} {
        set periods [lmap pin $pins {
            format %14s [expr {[dict exists $minimum_period $corner $pin] ? [format %.3f [dict get $minimum_period $corner $pin]] : "-"}]
        }]
        puts $report [format "%-8s %6d %14.3f %s" $corner [dict get $port_count $corner] \
            [dict get $output_delay $corner] [join $periods " "]]
    }
    close $report
    if {$failures ne ""} {
        fail "$mode views:\n  [join $failures "\n  "]"
    }
}
