# -----------------------------------------------------------------------------
# fill_timing.tcl
# Metal fill in extraction and its cost in slack
# -----------------------------------------------------------------------------

# Four uses, chosen by FILL_STEP:
#   extract  reads the routed DEF, treats its fill as FILL_VARIANT says and
#            writes FILL_SPEF with the sign-off rules
#   compare  sums the net capacitance of the three SPEFs in FILL_SPEF_DIR
#            and exits 1 when the extraction does not see the fill as
#            FILL_EXTRACTION_SEES (yes or no) claims
#   time     times one mode at one corner with one SPEF into FILL_ROW
#   table    joins the rows of FILL_ROWS_DIR into FILL_TABLE and exits 1 on
#            negative slack, or on a loss over FILL_SLACK_LOSS_LIMIT
# The variants are as_drawn (fill left as it is), removed (every fill shape
# deleted) and grounded (every fill shape a wire of a ground net). Floating
# fill lies between the last two. Grounded fill bounds setup from below, but
# it also slows the short paths, so hold is bounded by the lower of the two.

set modes    {func shift capture}
set variants {as_drawn removed grounded}

proc fail {message} {
    puts stderr "fill_timing: $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Setup is timed at the slow corner and hold at the fast one
proc check_of {corner} {
    return [dict get {slow setup fast hold} $corner]
}

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------

if {$::env(FILL_STEP) eq "extract"} {
    set platform $::env(PLATFORM_DIR)
    foreach lef {sg13g2_tech.lef sg13g2_stdcell.lef RM_IHPSG13_1P_512x64_c2_bm_bist.lef} {
        read_lef $platform/lef/$lef
    }
    read_def $::env(FILL_DEF)
    set block [ord::get_db_block]
    set fills [$block getFills]
    if {[llength $fills] == 0} {
        fail "no fill shapes in $::env(FILL_DEF)"
    }

    # Cut resistances of the technology LEF
    set tech [ord::get_db_tech]
    foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        [$tech findLayer $layer] setResistance $ohms
    }

    # Fill floats on silicon. As a wire of a ground net it couples every
    # neighbour to ground at full strength, which is the most capacitance
    # that floating fill can add.
    switch $::env(FILL_VARIANT) {
        as_drawn {
        }
        removed {
            foreach fill $fills {
                odb::dbFill_destroy $fill
            }
        }
        grounded {
            set ground [odb::dbNet_create $block FILL_GROUND]
            $ground setSpecial
            $ground setSigType GROUND
            set wire [odb::dbSWire_create $ground ROUTED]
            foreach fill $fills {
                set box [$fill getRect]
                odb::dbSBox_create $wire [$fill getTechLayer] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax] FILLWIRE
                odb::dbFill_destroy $fill
            }
        }
        default {
            fail "unknown variant $::env(FILL_VARIANT)"
        }
    }
    utl::info FLW 961 "fill_timing: $::env(FILL_VARIANT), [llength $fills] fill shapes,\
        [llength [$block getFills]] left as fill"

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FILL_RULES)
    write_spef $::env(FILL_SPEF)
    exit 0
}

# -----------------------------------------------------------------------------
# Capacitance of the three extractions
# -----------------------------------------------------------------------------

# Total capacitance of each net in pF, by net name
proc net_totals {path} {
    set channel [open $path]
    set names [dict create]
    set totals [dict create]
    set unit 1.0
    while {[gets $channel line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            lassign $line - key total
            if {[dict exists $names $key]} {
                set key [dict get $names $key]
            }
            dict set totals $key [expr {$total * $unit}]
        } elseif {[string match {\*C_UNIT *} $line]} {
            lassign $line - scale unit_name
            set unit [expr {$scale * [dict get {PF 1.0 FF 1e-3} [string toupper $unit_name]]}]
        } elseif {[regexp {^(\*[0-9]+) (\S+)$} $line - key name]} {
            dict set names $key $name
        }
    }
    close $channel
    if {[dict size $totals] == 0} {
        fail "no nets in $path"
    }
    return $totals
}

# Nets whose capacitance moved by more than 0.001 fF, the sum and the largest
proc difference {reference other} {
    set changed 0
    set sum 0.0
    set largest 0.0
    set largest_net -
    dict for {net total} $reference {
        if {![dict exists $other $net]} {
            fail "net $net is in one extraction only"
        }
        set delta [expr {[dict get $other $net] - $total}]
        set sum [expr {$sum + $delta}]
        if {abs($delta) > 1e-6} {
            incr changed
        }
        if {abs($delta) > abs($largest)} {
            set largest $delta
            set largest_net $net
        }
    }
    return [list $changed $sum $largest $largest_net]
}

if {$::env(FILL_STEP) eq "compare"} {
    set expected [setting FILL_EXTRACTION_SEES no]
    if {$expected ni {yes no}} {
        fail "FILL_EXTRACTION_SEES must be yes or no, not $expected"
    }
    set totals [dict create]
    set lines {}
    lappend lines [format "%-10s %8s %12s" spef nets total_pF]
    foreach variant $variants {
        set path [file join $::env(FILL_SPEF_DIR) $variant.spef]
        if {![file exists $path]} {
            fail "no extraction $path"
        }
        dict set totals $variant [net_totals $path]
        set sum [tcl::mathop::+ {*}[dict values [dict get $totals $variant]]]
        lappend lines [format "%-10s %8d %12.3f" $variant [dict size [dict get $totals $variant]] $sum]
    }
    lappend lines ""

    set base [dict get $totals removed]
    set seen {}
    foreach variant {as_drawn grounded} {
        lassign [difference $base [dict get $totals $variant]] changed sum largest largest_net
        set share [expr {100.0 * $sum / [tcl::mathop::+ {*}[dict values $base]]}]
        lappend lines [format "%-8s against removed: %d of %d nets changed, total %+.3f pF (%+.2f%%), largest %+.3f fF on %s" \
            $variant $changed [dict size $base] $sum $share [expr {$largest * 1e3}] $largest_net]
        dict set seen $variant [expr {$changed > 0 ? "yes" : "no"}]
    }
    set verdict [dict get $seen as_drawn]
    lappend lines "extraction sees the fill as drawn: $verdict"

    set channel [open $::env(FILL_COMPARE) w]
    puts $channel [join $lines "\n"]
    close $channel
    puts [join $lines "\n"]

    # Without a change from the grounded copy the bound below would be empty
    if {[dict get $seen grounded] eq "no"} {
        fail "the grounded fill changed no net, so it never reached the extraction"
    }
    if {$verdict ne $expected} {
        fail "extraction sees the fill: $verdict, where FILL_EXTRACTION_SEES is $expected"
    }
    puts "fill_timing: extraction sees the fill: $verdict, as expected"
    exit 0
}

# -----------------------------------------------------------------------------
# Table of every mode, with and without fill
# -----------------------------------------------------------------------------

proc read_row {path} {
    if {![file exists $path]} {
        fail "no row $path"
    }
    set channel [open $path]
    set row [string trim [read $channel]]
    close $channel
    if {[llength $row] != 7} {
        fail "unreadable row in $path: $row"
    }
    return $row
}

if {$::env(FILL_STEP) eq "table"} {
    set loss_limit [setting FILL_SLACK_LOSS_LIMIT ""]
    set lines {}
    lappend lines [format "%-8s %-6s %-6s %10s %12s %10s  %-15s  %s" \
        mode check corner removed_ns grounded_ns change_ns verdict "worst endpoint, grounded fill"]
    set misses 0
    foreach mode $modes {
        foreach corner {slow fast} {
            set removed  [read_row [file join $::env(FILL_ROWS_DIR) ${mode}_${corner}_removed.row]]
            set grounded [read_row [file join $::env(FILL_ROWS_DIR) ${mode}_${corner}_grounded.row]]
            set slack_removed  [lindex $removed 4]
            set slack_grounded [lindex $grounded 4]
            set change [expr {$slack_grounded - $slack_removed}]
            set verdict ok
            if {$slack_grounded < 0 || $slack_removed < 0} {
                set verdict NEGATIVE
                incr misses
            } elseif {$loss_limit ne "" && -$change > $loss_limit} {
                set verdict "LOSS OVER $loss_limit"
                incr misses
            }
            lappend lines [format "%-8s %-6s %-6s %10.3f %12.3f %10.3f  %-15s  %s" \
                $mode [check_of $corner] $corner $slack_removed $slack_grounded $change $verdict [lindex $grounded 6]]
        }
    }

    set channel [open $::env(FILL_COMPARE)]
    set compare [string trim [read $channel]]
    close $channel
    set channel [open $::env(FILL_TABLE) w]
    puts $channel "Written by scripts/fill_timing.tcl from $::env(FILL_DB)"
    puts $channel ""
    puts $channel $compare
    puts $channel ""
    puts $channel "Worst slack of each mode, with the fill removed and with it grounded. Grounded"
    puts $channel "fill is the most capacitance that floating fill can add, so it bounds setup."
    puts $channel "Hold is bounded by the lower of the two columns."
    puts $channel ""
    puts $channel [join $lines "\n"]
    close $channel
    puts [join $lines "\n"]
    if {$misses > 0} {
        fail "$misses rows with negative slack or a loss over [expr {$loss_limit eq {} ? {no limit} : "$loss_limit ns"}]"
    }
    puts "fill_timing: every mode meets setup and hold with and without grounded fill"
    exit 0
}

# -----------------------------------------------------------------------------
# One mode at one corner with one extraction
# -----------------------------------------------------------------------------

set mode     $::env(FILL_MODE)
set corner   $::env(FILL_CORNER)
set platform $::env(PLATFORM_DIR)

read_db $::env(FILL_DB)
switch $corner {
    slow {
        read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
        read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
    }
    fast {
        read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
        read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
    }
    default {
        fail "unknown corner $corner"
    }
}

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_spef $::env(FILL_SPEF)
report_parasitic_annotation

set delay [dict get {setup max hold min} [check_of $corner]]
set worst_path [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
if {$worst_path eq ""} {
    fail "no $delay path in $mode at the $corner corner"
}
set row [list $mode [check_of $corner] $corner [file rootname [file tail $::env(FILL_SPEF)]] \
    [format %.4f [get_property $worst_path slack]] \
    [get_full_name [get_property $worst_path startpoint]] \
    [get_full_name [get_property $worst_path endpoint]]]
set channel [open $::env(FILL_ROW) w]
puts $channel $row
close $channel
report_checks -path_delay $delay -format full_clock_expanded -digits 3 > [file rootname $::env(FILL_ROW)]_path.txt
utl::info FLW 962 "fill_timing: $row"
