# -----------------------------------------------------------------------------
# clock_table.tcl
# Clock insertion delay and skew by domain and mode
# -----------------------------------------------------------------------------

# Two uses, chosen by CLOCK_STEP:
#   measure  times one mode at one corner and writes its rows to CLOCK_ROWS
#   table    joins the rows of CLOCK_ROWS_DIR, prints the table to
#            CLOCK_TABLE and exits 1 on a row over the limits
# Insertion is the late clock arrival (derated) at each flop and SRAM clock
# pin, counted from the block's clock pin.

set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_LIMIT)] ? $::env(CLOCK_INSERTION_LIMIT) : 2.7}]
set skew_limit      [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 0.6}]
set functional_ports {clk_core clk_dac clk_adc hclk}
set modes   {func shift capture}
set corners {slow fast}

proc fail {message} {
    puts stderr "clock_table: $message"
    exit 1
}

# -----------------------------------------------------------------------------
# Table of all modes and corners
# -----------------------------------------------------------------------------

if {$::env(CLOCK_STEP) eq "table"} {
    set lines {}
    lappend lines [format "%-8s %-8s %-6s %-10s %6s %8s %8s %8s %8s  %s" \
        mode corner domain clock sinks min_ns max_ns mean_ns skew_ns verdict]
    set misses 0
    foreach mode $modes {
        foreach corner $corners {
            set path [file join $::env(CLOCK_ROWS_DIR) ${mode}_${corner}.rows]
            if {![file exists $path]} {
                fail "no rows for $mode at the $corner corner ($path)"
            }
            set channel [open $path]
            set rows [split [string trim [read $channel]] "\n"]
            close $channel
            if {[llength $rows] == 0} {
                fail "empty rows for $mode at the $corner corner"
            }
            foreach row $rows {
                if {[llength $row] != 8} {
                    fail "unreadable row in $path: $row"
                }
                lassign $row domain clock sinks minimum maximum mean skew kind
                set verdict ok
                if {$kind eq "domain"} {
                    if {$maximum > $insertion_limit} {
                        set verdict "INSERTION OVER $insertion_limit"
                        incr misses
                    }
                    if {$skew > $skew_limit} {
                        set verdict "SKEW OVER $skew_limit"
                        incr misses
                    }
                } else {
                    set verdict "OCC control, ahead of the gate"
                }
                lappend lines [format "%-8s %-8s %-6s %-10s %6d %8.3f %8.3f %8.3f %8.3f  %s" \
                    $mode $corner $domain $clock $sinks $minimum $maximum $mean $skew $verdict]
            }
        }
    }
    set channel [open $::env(CLOCK_TABLE) w]
    puts $channel [join $lines "\n"]
    close $channel
    puts [join $lines "\n"]
    if {$misses > 0} {
        fail "$misses rows over the limits (insertion $insertion_limit ns, skew $skew_limit ns)"
    }
    puts "clock_table: every domain within insertion $insertion_limit ns and skew $skew_limit ns"
    exit 0
}

# -----------------------------------------------------------------------------
# One mode at one corner
# -----------------------------------------------------------------------------

set mode   $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set platform $::env(PLATFORM_DIR)

read_db $::env(CLOCK_DB)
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
# Wire values of the flow at this corner (flow/layer_rc.tcl)
set ::env(LAYER_RC_CORNER) $corner
source flow/layer_rc.tcl
if {[info exists ::env(CLOCK_EXTRACTION_RULES)]} {
    # Extracted parasitics reach the timer only through a SPEF
    set spef [file rootname [file normalize $::env(CLOCK_ROWS)]].spef
    extract_parasitics -ext_model_file $::env(CLOCK_EXTRACTION_RULES)
    write_spef $spef
    read_spef $spef
    file delete $spef
} else {
    estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Sinks of each functional clock pin
# -----------------------------------------------------------------------------

# Each functional pin's clock network is walked through buffers, inverters,
# clock gates and muxes to the clock pins of registers and SRAMs. A sink
# reached without passing a mux is one of the OCC's own control registers,
# which run on the raw clock ahead of the gate and are listed apart.
set block [ord::get_db_block]
set sink_domain [dict create]
set sink_kind [dict create]
foreach port $functional_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        fail "no clock pin $port"
    }
    set pending [list [list [$bterm getNet] 0]]
    set seen [dict create]
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net through_mux
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set lib_cell [get_lib_cells -quiet */[$master getName]]
            set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
            set pin [get_pins -quiet $pin_name]
            set is_clock_pin [expr {$pin ne "" && [get_property $pin is_clock]}]
            set is_gate [expr {$lib_cell ne "" && [get_property $lib_cell is_clock_gate]}]
            if {[$master isBlock] || ($lib_cell ne "" && [get_property $lib_cell is_sequential] && !$is_gate)} {
                if {$is_clock_pin} {
                    dict set sink_domain $pin_name $port
                    dict set sink_kind $pin_name [expr {$through_mux ? "domain" : "occ"}]
                }
                continue
            }
            if {$is_gate && !$is_clock_pin} {
                continue
            }
            set next_mux [expr {$through_mux || [string match *mux* [$master getName]]}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] $next_mux]
                }
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Arrival at every sink
# -----------------------------------------------------------------------------

# In each mode the clock that reaches a sink is the one that the mode's
# muxes select, so the row is labelled by that clock
set samples [dict create]
set unreached 0
foreach pin_name [dict keys $sink_domain] {
    set pin [get_pins $pin_name]
    set arrival [get_property $pin arrival_max_rise]
    set clocks [get_property $pin clocks]
    if {$arrival eq "" || [llength $clocks] == 0} {
        incr unreached
        continue
    }
    set clock_names [lsort [lmap clock $clocks {get_property $clock name}]]
    set key [list [dict get $sink_domain $pin_name] [join $clock_names +] [dict get $sink_kind $pin_name]]
    dict lappend samples $key $arrival
}
if {[dict size $samples] == 0} {
    fail "no clock reaches any sink in $mode at the $corner corner"
}

set rows {}
foreach key [lsort [dict keys $samples]] {
    lassign $key domain clock kind
    set values [dict get $samples $key]
    set minimum [tcl::mathfunc::min {*}$values]
    set maximum [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend rows [list [string map {clk_ ""} $domain] $clock [llength $values] \
        [format %.4f $minimum] [format %.4f $maximum] [format %.4f $mean] \
        [format %.4f [expr {$maximum - $minimum}]] $kind]
}
set channel [open $::env(CLOCK_ROWS) w]
puts $channel [join $rows "\n"]
close $channel
utl::info FLW 951 "clock_table: $mode at the $corner corner, [dict size $sink_domain] sinks, $unreached without a clock in this mode"
