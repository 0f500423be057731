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
# Sessions of one mode
# -----------------------------------------------------------------------------

# The routed database, the named corners with their parasitics, and the
# mode's constraints, with each derate recorded as they set it.
proc load_mode {mode loaded} {
    read_db $::env(HANDOFF_DB)
    define_corners {*}$loaded
    foreach name $loaded {
        foreach library [corner_libraries $name] {
            read_liberty -corner $name $library
        }
        read_spef -corner $name $::env(HANDOFF_SPEF_[string toupper $name])
    }

    set ::clock_tree_built 1
    set ::derates {}
    rename ::set_timing_derate ::handoff_set_timing_derate
    proc ::set_timing_derate {args} {
        lappend ::derates $args
        uplevel 1 [list ::handoff_set_timing_derate {*}$args]
    }
    cd $::env(HANDOFF_SDC_ROOT)
    try {
        read_sdc constraints/$mode.sdc
    } finally {
        rename ::set_timing_derate {}
        rename ::handoff_set_timing_derate ::set_timing_derate
    }
}

# Early and late factor of the clock-to-output arcs. A whole path scales by
# one factor only if cells and nets, clock and data share it.
proc output_derates {} {
    set factors [dict create early,cell 1.0 early,net 1.0 late,cell 1.0 late,net 1.0]
    foreach arguments $::derates {
        set sides {}
        set types {}
        set values {}
        foreach word $arguments {
            switch -- $word {
                -early      { lappend sides early }
                -late       { lappend sides late }
                -cell_delay { lappend types cell }
                -net_delay  { lappend types net }
                -cell_check { set types check }
                default {
                    if {![string is double -strict $word]} {
                        fail "set_timing_derate $arguments: only -early, -late, -cell_delay, -net_delay and -cell_check can be carried into the view"
                    }
                    lappend values $word
                }
            }
        }
        if {[llength $values] != 1} {
            fail "set_timing_derate $arguments: one value expected"
        }
        if {$types eq "check"} {
            continue
        }
        foreach side [expr {$sides eq "" ? {early late} : $sides}] {
            foreach type [expr {$types eq "" ? {cell net} : $types}] {
                dict set factors $side,$type [lindex $values 0]
            }
        }
    }
    foreach side {early late} {
        if {[dict get $factors $side,cell] != [dict get $factors $side,net]} {
            fail "the $side derates of cells and nets differ, so the clock-to-output arcs can't take one factor"
        }
    }
    return [list [dict get $factors early,cell] [dict get $factors late,cell]]
}

# Ports of the netlist view as {direction high low name}
proc netlist_declarations {path} {
    set channel [open $path]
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
        fail "no port declarations in $path"
    }
    return $declarations
}

# A netlist that holds the block alone, for reading a Liberty view back
proc write_wrapper {declarations path} {
    global design
    set names [lmap declaration $declarations {lindex $declaration 3}]
    set text "module handoff_check ([join $names {, }]);\n"
    foreach declaration $declarations {
        lassign $declaration direction high low name
        append text [expr {$high eq "" ? "  $direction $name;\n" : "  $direction \[$high:$low\] $name;\n"}]
    }
    append text "  $design block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);\n"
    append text "endmodule\n"
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# A rectangle less another, as up to four rectangles
proc cut_box {box keepout} {
    lassign $box x0 y0 x1 y1
    lassign $keepout left bottom right top
    if {$left >= $x1 || $right <= $x0 || $bottom >= $y1 || $top <= $y0} {
        return [list $box]
    }
    set pieces {}
    if {$bottom > $y0} {
        lappend pieces [list $x0 $y0 $x1 $bottom]
    }
    if {$top < $y1} {
        lappend pieces [list $x0 $top $x1 $y1]
    }
    set low [expr {max($y0, $bottom)}]
    set high [expr {min($y1, $top)}]
    if {$left > $x0} {
        lappend pieces [list $x0 $low $left $high]
    }
    if {$right < $x1} {
        lappend pieces [list $right $low $x1 $high]
    }
    return $pieces
}

# Setup and hold of each input, and clock-to-output of each output, against
# each clock in turn. The clock starts at its port, the outside delay is 0,
# and uncertainty is left out, as in a Liberty arc. Rows: clock NAME PERIOD
# PORT, bound PORT for each of the ports given, and PORT setup|hold|max|min
# CLOCK rise|fall NS.
proc port_timing {path bound} {
    set_clock_uncertainty 0 [all_clocks]

    # Each clock's port delays also start paths to the other clocks, whose
    # warnings about a common period are of no use here
    suppress_message STA 1010
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $clock_ports ? [continue] : $port}}]
    set outputs [all_outputs]

    set channel [open $path w]
    foreach clock [all_clocks] {
        puts $channel "clock [get_name $clock] [get_property $clock period] [get_full_name [lindex [get_property $clock sources] 0]]"
    }
    foreach port $bound {
        puts $channel "bound $port"
    }

    foreach clock [all_clocks] {
        set name [get_name $clock]
        set period [get_property $clock period]
        set_input_delay 0 -clock $clock $inputs
        set_output_delay 0 -clock $clock $outputs
        foreach port $inputs {
            foreach edge {rise fall} {
                foreach {delay check} {max setup min hold} {
                    set worst ""
                    foreach end [find_timing_paths -${edge}_from $port -path_delay $delay \
                            -group_path_count 100000 -endpoint_path_count 1] {
                        set capture [get_property $end endpoint_clock]
                        if {$capture eq "" || [get_name $capture] ne $name} {
                            continue
                        }
                        set start [get_property [lindex [get_property $end points] 0] arrival]
                        set data [expr {[get_property $end arrival] - $start}]
                        set required [expr {[get_property $end required] - $start}]
                        set value [expr {$check eq "setup" ? $period - $required + $data : $required - $data}]
                        if {$worst eq "" || $value > $worst} {
                            set worst $value
                        }
                    }
                    if {$worst ne ""} {
                        puts $channel [format "%s %s %s %s %.5f" [get_full_name $port] $check $name $edge $worst]
                    }
                }
            }
        }
        # Without input delays only the registers launch paths to the outputs,
        # so the combinational arc from rst_dac_n to dac_data, which the view
        # gives apart, hides no clock-to-output arc at the same endpoint
        unset_input_delay -clock $clock $inputs
        foreach port $outputs {
            foreach edge {rise fall} {
                foreach delay {max min} {
                    set worst ""
                    foreach end [find_timing_paths -${edge}_to $port -path_delay $delay \
                            -group_path_count 100000 -endpoint_path_count 1] {
                        set launch [get_property $end startpoint_clock]
                        if {$launch eq "" || [get_name $launch] ne $name} {
                            continue
                        }

                        set value [get_property $end arrival]
                        if {$worst eq "" || ($delay eq "max" ? $value > $worst : $value < $worst)} {
                            set worst $value
                        }
                    }
                    if {$worst ne ""} {
                        puts $channel [format "%s %s %s %s %.5f" [get_full_name $port] $delay $name $edge $worst]
                    }
                }
            }
        }
        unset_output_delay -clock $clock $outputs
    }
    close $channel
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
            # A sourced file may be named by variables, as the grade's table is
            set file [uplevel #0 [list subst -nocommands -nobackslashes $file]]
            lappend found {*}[source_exceptions $file]
        } elseif {$name in $exception_commands} {
            lappend found [list [exception_form $name $text] $reason $path]
        }
    }
    return $found
}

set step $::env(HANDOFF_STEP)
if {$step ni {parasitics abstract strip constraints model check ports compare exceptions}} {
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
    set written $::env(HANDOFF_LEF).written
    write_abstract_lef $written
    set channel [open $written]
    set lines [split [read $channel] "\n"]
    close $channel
    if {![string match {# generated-by:*} [lindex $lines 0]]} {
        fail "unexpected first line in $written: [lindex $lines 0]"
    }
    set header [list "# [file tail $::env(HANDOFF_LEF)]" \
        "# LEF abstract of $design, generated by make handoff (flow/handoff.tcl)" \
        "# from the routed database. make handoff-views copies it into views/."]

    # The writer keeps the wire that leaves each pin among the obstructions,
    # so every pin of R07 lay under an obstruction of its own layer, which the
    # top's router must keep its distance from. Each pin shape, grown by its
    # layer's spacing, is cut out of that layer's obstructions, as in the
    # kit's SRAM abstracts.
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set tech [[ord::get_db] getTech]
    set keepouts [dict create]
    set obstructions [dict create]
    set kept {}
    set section ""
    set layer ""
    foreach line [lrange $lines 1 end] {
        set text [string trim $line]
        if {[regexp {^PIN \S+$} $text]} {
            set section pin
        } elseif {$text eq "OBS"} {
            set section obs
            lappend kept $line
            set place [llength $kept]
            continue
        } elseif {$section eq "obs" && $text eq "END"} {
            set section ""
        }
        if {$section eq "obs"} {
            if {[regexp {^LAYER (\S+) ;$} $text -> layer]} {
                continue
            }
            if {![regexp {^RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $text -> x0 y0 x1 y1] || $layer eq ""} {
                fail "unexpected line among the obstructions of $written: $text"
            }
            dict lappend obstructions $layer [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
            continue
        }
        if {$section eq "pin"} {
            regexp {^LAYER (\S+) ;$} $text -> layer
            if {[regexp {^RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $text -> x0 y0 x1 y1]} {
                set spacing [expr {double([[$tech findLayer $layer] getSpacing]) / $dbu}]
                dict lappend keepouts $layer [list [expr {round(($x0 - $spacing) * $dbu)}] \
                    [expr {round(($y0 - $spacing) * $dbu)}] [expr {round(($x1 + $spacing) * $dbu)}] \
                    [expr {round(($y1 + $spacing) * $dbu)}]]
            }
        }
        lappend kept $line
    }
    if {[dict size $obstructions] == 0} {
        fail "no obstructions in $written"
    }

    set cut {}
    dict for {name boxes} $obstructions {
        if {[dict exists $keepouts $name]} {
            foreach keepout [dict get $keepouts $name] {
                set boxes [concat {*}[lmap box $boxes {cut_box $box $keepout}]]
            }
        }
        lappend cut "    LAYER $name ;"
        foreach box $boxes {
            set microns [lmap value $box {regsub {\.?0+$} [format %.3f [expr {double($value) / $dbu}]] ""}]
            lappend cut "     RECT  [join $microns] ;"
        }
    }
    set kept [linsert $kept $place {*}$cut]

    set output [open $::env(HANDOFF_LEF).new w]
    puts -nonewline $output [join [concat $header $kept] "\n"]
    close $output
    file delete $written
    file rename -force $::env(HANDOFF_LEF).new $::env(HANDOFF_LEF)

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
        "# constraints/$mode.sdc with the table of the $::env(SPEED_GRADE) MHz grade" \
        "# (constraints/grade_$::env(SPEED_GRADE).sdc), with the reason of each exception" \
        "# above it, generated by make handoff (flow/handoff.tcl)"]
    set missing {}
    foreach item [sdc_items $written] {
        lassign $item kind text comment name
        if {[string match {# generated-by:*} $text]} {
            continue
        }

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
#
# The model writer derates the setup and hold arcs but leaves the
# clock-to-output arcs and clock latencies at their nominal delay. On a
# rebuild of R07 (func, slow) dac_data[0] then left the view at 1.616 ns
# against 1.696 ns in the routed design, and its early arc was as much too
# slow, which hides hold misses at the top. The clock-to-output arcs are
# therefore scaled by the mode's derates.
if {$step eq "model"} {
    set mode $::env(HANDOFF_MODE)
    set corner $::env(HANDOFF_CORNER)
    set loaded [expr {[info exists ::env(HANDOFF_LOADED)] ? $::env(HANDOFF_LOADED) : $corner}]
    load_mode $mode $loaded

    # HANDOFF_NOMINAL leaves the arcs as the writer gives them, only for the
    # comparison's bad input
    lassign [expr {[info exists ::env(HANDOFF_NOMINAL)] ? {1.0 1.0} : [output_derates]}] early late

    set library ${design}_${mode}_$corner
    set written $::env(HANDOFF_LIB).written
    write_timing_model -corner $corner -library_name $library -cell_name $design $written

    set channel [open $written]
    set lines [split [read $channel] "\n"]
    close $channel
    if {![string match {/\* generated-by:*} [lindex $lines 0]]} {
        fail "unexpected first line in $written: [lindex $lines 0]"
    }
    set header [list "/* [file tail $::env(HANDOFF_LIB)]" \
        "   Liberty view of $design in the $mode mode at the $corner corner, generated" \
        "   by make handoff (flow/handoff.tcl) from the routed database. make" \
        "   handoff-views copies it into views/. Clock-to-output and combinational arcs carry the" \
        "   derates of the mode's constraints (early $early, late $late), the early" \
        "   ones in the timing groups with an sdf_cond, and the clock tree latencies" \
        "   are nominal. */"]
    set output [open $::env(HANDOFF_LIB).new w]
    puts $output [join $header "\n"]
    set group {}
    set scaled 0
    foreach line [lrange $lines 1 end] {
        # The writer's own notes in the library group give way to the header
        if {[regexp {^  /\*.*\*/$} $line]} {
            continue
        }
        if {$line eq "  comment : \"\";"} {
            set line "  comment : \"$design, $mode mode, $corner corner\";"
        }
        if {$group eq "" && $line ne "      timing() \{"} {
            puts $output $line
            continue
        }
        lappend group $line
        if {$line ne "      \}"} {
            continue
        }

        # One timing group: constraint arcs pass, clock edge arcs and the
        # combinational arcs from rst_dac_n to dac_data are scaled
        set type ""
        regexp {timing_type : (\w+);} [join $group "\n"] -> type
        switch -- $type {
            rising_edge - falling_edge - combinational {
                set factor [expr {[string match "*sdf_cond*" [join $group "\n"]] ? $early : $late}]
                set table ""
                foreach member $group {
                    if {[regexp {^        (\w+)\(\w*\) \{$} $member -> table]} {
                    } elseif {$member eq "        \}"} {
                        set table ""
                    } elseif {$table in {cell_rise cell_fall}} {
                        set member [regsub -all {\-?[0-9][0-9.]*(?:e[-+]?[0-9]+)?} $member {[format %.5f [expr {\0 * $factor}]]}]
                        set member [subst -nobackslashes -novariables $member]
                        incr scaled
                    }
                    puts $output $member
                }
            }
            setup_rising - hold_rising - setup_falling - hold_falling - recovery_rising - removal_rising -
            min_pulse_width - minimum_period - min_clock_tree_path - max_clock_tree_path {
                puts $output [join $group "\n"]
            }
            default {
                fail "$written holds a timing group of type '$type', which the scaling does not cover"
            }
        }
        set group {}
    }
    close $output
    if {$scaled == 0} {
        fail "no clock-to-output arc in $written"
    }
    file delete $written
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
    set declarations [netlist_declarations $::env(HANDOFF_NETLIST)]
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
    write_wrapper $declarations $::env(HANDOFF_WRAPPER)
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

# -----------------------------------------------------------------------------
# Port timing of the routed design
# -----------------------------------------------------------------------------

# Ports that a path delay exception of the mode names. Their paths are
# bounded without regard to the clock, which no Liberty arc can carry.
proc bound_ports {mode} {
    set ports {}
    foreach source [source_exceptions constraints/$mode.sdc] {
        set form [lindex $source 0]
        if {[dict get $form command] ni {set_max_delay set_min_delay}} {
            continue
        }
        foreach tokens [dict values [dict get $form options]] {
            foreach token $tokens {
                lassign $token kind value
                if {$kind ne "objects"} {
                    continue
                }
                foreach name $value {
                    if {[regexp {^Port:(.+)$} $name -> port]} {
                        lappend ports $port
                    }
                }
            }
        }
    }
    return [lsort -unique $ports]
}

# The session of the Liberty view of the same mode and corner, without the
# constraints' port delays, since the rows set their own
if {$step eq "ports"} {
    foreach command {set_input_delay set_output_delay} {
        rename ::$command ::handoff_$command
        proc ::$command {args} {}
    }
    try {
        load_mode $::env(HANDOFF_MODE) $::env(HANDOFF_CORNER)
    } finally {
        foreach command {set_input_delay set_output_delay} {
            rename ::$command {}
            rename ::handoff_$command ::$command
        }
    }
    port_timing $::env(HANDOFF_PORTS).new [bound_ports $::env(HANDOFF_MODE)]
    file rename -force $::env(HANDOFF_PORTS).new $::env(HANDOFF_PORTS)
}

# -----------------------------------------------------------------------------
# Liberty view against the routed design
# -----------------------------------------------------------------------------

# Rows of a port timing file as {clocks bound arcs}
proc port_rows {path} {
    set clocks {}
    set bound {}
    set arcs [dict create]
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        switch -- [lindex $line 0] {
            clock   { lappend clocks [lrange $line 1 3] }
            bound   { lappend bound [lindex $line 1] }
            default {
                if {[llength $line] != 5 || ![string is double -strict [lindex $line 4]]} {
                    fail "unreadable row in $path: $line"
                }
                dict set arcs [lrange $line 0 3] [lindex $line 4]
            }
        }
    }
    close $channel
    if {$clocks eq "" || [dict size $arcs] == 0} {
        fail "$path holds no clock or no arc"
    }
    return [list $clocks $bound $arcs]
}

# Commands of one name in a constraint file and the files it sources
proc sdc_commands {path wanted} {
    set found {}
    foreach item [sdc_items $path] {
        lassign $item kind text reason name
        if {$kind ne "command"} {
            continue
        }
        if {[regexp {^\s*source\s+(\S+\.sdc)\s*$} $text -> file]} {
            set file [uplevel #0 [list subst -nocommands -nobackslashes $file]]
            lappend found {*}[sdc_commands $file $wanted]
        } elseif {$name eq $wanted} {
            lappend found $text
        }
    }
    return $found
}

# The view is read back alone under a netlist that holds the block, with the
# routed design's clocks and the mode's output loads, and timed row by row.
# Ports bound by a path delay exception are listed apart, since the view
# times them as plain clock checks. An arc of the design that the view lacks
# fails, and so does any difference over the tolerance.
if {$step eq "compare"} {
    set mode $::env(HANDOFF_MODE)
    set corner $::env(HANDOFF_CORNER)
    set tolerance $::env(HANDOFF_TOLERANCE)
    lassign [port_rows $::env(HANDOFF_PORTS)] clocks bound design_arcs

    define_corners $corner
    read_liberty -corner $corner $::env(HANDOFF_VIEW_LIB)
    write_wrapper [netlist_declarations $::env(HANDOFF_NETLIST)] $::env(HANDOFF_WRAPPER)
    read_verilog $::env(HANDOFF_WRAPPER)
    link_design handoff_check
    foreach clock $clocks {
        lassign $clock name period source
        create_clock -name $name -period $period [get_ports $source]
    }
    set_propagated_clock [all_clocks]
    set loads [sdc_commands [file join $::env(HANDOFF_SDC_ROOT) constraints/$mode.sdc] set_load]
    if {$loads eq ""} {
        fail "no set_load in the $mode constraints"
    }
    foreach command $loads {
        uplevel #0 $command
    }
    port_timing $::env(HANDOFF_VIEW_PORTS) {}
    lassign [port_rows $::env(HANDOFF_VIEW_PORTS)] - - view_arcs

    set worst [dict create]
    set missing {}
    set extra {}
    dict for {key value} $design_arcs {
        set port [lindex $key 0]
        if {$port in $bound} {
            continue
        }
        if {![dict exists $view_arcs $key]} {
            lappend missing $key
            continue
        }
        set difference [expr {[dict get $view_arcs $key] - $value}]
        set kind [lindex $key 1]
        if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
            dict set worst $kind [list $difference $key]
        }
        dict incr counts $kind
    }
    dict for {key value} $view_arcs {
        if {[lindex $key 0] ni $bound && ![dict exists $design_arcs $key]} {
            lappend extra $key
        }
    }

    set report [open $::env(HANDOFF_REPORT) w]
    puts $report "Liberty view [file tail $::env(HANDOFF_VIEW_LIB)] against the routed design, $mode mode, $corner corner"
    puts $report "Difference is view minus design; tolerance $tolerance ns\n"
    puts $report [format "%-6s %6s %12s  %s" arc rows largest_ns "port, clock, edge"]
    set largest 0.0
    foreach kind {setup hold max min} {
        if {![dict exists $worst $kind]} {
            puts $report [format "%-6s %6d %12s" $kind 0 -]
            continue
        }
        lassign [dict get $worst $kind] difference key
        puts $report [format "%-6s %6d %12.4f  %s" $kind [dict get $counts $kind] $difference [join [lreplace $key 1 1] ", "]]
        set largest [expr {max($largest, abs($difference))}]
    }
    puts $report ""
    puts $report [format "Largest difference %.4f ns" $largest]
    puts $report "Ports bound by a path delay exception, timed in the view as clock checks: [llength $bound]"
    puts $report "  [join $bound]"
    puts $report "Arcs of the view that the design does not check: [llength $extra]"
    foreach key [lrange [lsort $extra] 0 9] {
        puts $report "  $key"
    }
    close $report

    if {$missing ne ""} {
        fail "[llength $missing] arcs of the routed design are not in the view, such as [lrange [lsort $missing] 0 4]"
    }
    if {$largest > $tolerance} {
        fail [format "the view differs from the routed design by %.4f ns, over the tolerance of %s ns" $largest $tolerance]
    }
}

# -----------------------------------------------------------------------------
# Exceptions of the SDC view
# -----------------------------------------------------------------------------

# The view as the top reads it: every exception has a reason right above it
# that repeats those of the project's exceptions it covers, and the
# exceptions of the view and of the project's constraints cover each other
if {$step eq "exceptions"} {
    set mode $::env(HANDOFF_MODE)
    set view $::env(HANDOFF_SDC)
    read_db $::env(HANDOFF_DB)
    foreach library [corner_libraries slow] {
        read_liberty $library
    }
    read_sdc $view
    cd $::env(HANDOFF_SDC_ROOT)
    # The project's exceptions take their bounds from the grade's table
    uplevel #0 [list source constraints/grade.sdc]
    set sources [source_exceptions constraints/$mode.sdc]

    set failures {}
    set covered {}
    set count 0
    foreach item [sdc_items $view] {
        lassign $item kind text reason name
        if {$kind ne "command" || $name ni $exception_commands} {
            continue
        }
        incr count
        set shown [string range [regsub -all {\\\n\s*} $text " "] 0 119]
        if {$reason eq ""} {
            lappend failures "without a written reason: $shown"
        }
        set form [exception_form $name $text]
        set matched 0
        foreach source $sources {
            lassign $source source_form source_reason path
            if {![exception_covers $form $source_form]} {
                continue
            }
            set matched 1
            lappend covered $source
            foreach words $source_reason {
                if {$words ni $reason} {
                    lappend failures "reason of $path not above: $shown"
                    break
                }
            }
        }
        if {!$matched} {
            lappend failures "not in the constraints of the $mode mode: $shown"
        }
    }
    foreach source $sources {
        if {$source ni $covered} {
            lassign $source source_form source_reason path
            lappend failures "missing from the view: $path: [dict get $source_form command] [dict get $source_form options]"
        }
    }

    set report [open $::env(HANDOFF_REPORT) w]
    puts $report "$mode: $count exceptions in the view, [llength $sources] in the constraints, [llength $failures] faults"
    close $report
    if {$failures ne ""} {
        fail "SDC view of the $mode mode:\n  [join [lsort -unique $failures] "\n  "]"
    }
}
