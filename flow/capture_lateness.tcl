# -----------------------------------------------------------------------------
# capture_lateness.tcl
# Clock lateness of the SRAM read capture groups, from their own slack
# -----------------------------------------------------------------------------

# Sourced by cts_repair.tcl once the tree is built and the constraints are
# read, before timing repair. A capture group is the 64 registers that take
# one SRAM's A_DOUT pins, with the clock gates that clock them. Its read
# paths gain what its clock arrives later, and the paths that its registers
# launch (table data into the sequencer and the update engine, record data
# into the update engine's operand) lose as much. For each group every
# lateness cell is tried in turn, before each of the group's clock gates,
# and its read and launched slack measured in this run. The group keeps the
# smallest cell that brings its read slack to CAPTURE_READ_TARGET while its
# launched paths keep CAPTURE_LAUNCH_MARGIN, its lateness stays within
# CAPTURE_LATENESS_MAX and its latest register is clocked no more than
# CAPTURE_SKEW_MAX after the earliest SRAM clock pin, the domain's earliest
# sinks. Where none reaches the target, it keeps the cell with the best read
# slack that respects the other three, or none.

global block
set block [ord::get_db_block]

set read_target    $::env(CAPTURE_READ_TARGET)
set launch_margin  $::env(CAPTURE_LAUNCH_MARGIN)
set lateness_max   $::env(CAPTURE_LATENESS_MAX)
set lateness_cells $::env(CAPTURE_LATENESS_CELLS)
set skew_max       $::env(CAPTURE_SKEW_MAX)

# Worst setup slack over a list of pins
proc capture_worst {pins} {
    set worst 1e30
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst == 1e30} {
        error "capture_lateness: no timed path at [get_full_name [lindex $pins 0]]"
    }
    return $worst
}

# Latest clock arrival over a list of clock pins
proc capture_latest {pins} {
    set latest -1e30
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            error "capture_lateness: no clock arrival at [get_full_name $pin]"
        }
        set latest [expr {max($latest, $arrival)}]
    }
    return $latest
}

# The clock gate above a register: clock buffers and inverters are passed
proc capture_gate {register} {
    global block
    set net [[$register findITerm CLK] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp_* $master]} {
            return $inst
        }
        if {![string match clkbuf_* [$inst getName]]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    error "capture_lateness: no clock gate above [$register getName]"
}

# Capture groups by SRAM, from the read nets
set groups {}
set sram_clock_pins {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set registers {}
    foreach iterm [$inst getITerms] {
        if {![string match {A_DOUT\[*\]} [[$iterm getMTerm] getName]]} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {$load ne $iterm} {
                lappend registers [$load getInst]
            }
        }
    }
    set gates [lsort -unique [lmap register $registers {capture_gate $register}]]
    set d_pins [lmap register $registers {get_pins [get_full_name [$register findITerm D]]}]
    set q_pins [lmap register $registers {get_pins [get_full_name [$register findITerm Q]]}]
    set clock_pins [lmap register $registers {get_pins [get_full_name [$register findITerm CLK]]}]
    lappend groups [list [$inst getName] $gates $d_pins $q_pins $clock_pins]
    lappend sram_clock_pins [get_pins [get_full_name [$inst findITerm A_CLK]]]
}
if {[llength $groups] != 8} {
    error "capture_lateness: found [llength $groups] SRAM capture groups, expected 8"
}
set sram_earliest 1e30
foreach pin $sram_clock_pins {
    set sram_earliest [expr {min($sram_earliest, [get_property $pin arrival_max_rise])}]
}

# One lateness cell before each clock gate of a group; the names are returned
proc capture_insert {index gates cell} {
    set names {}
    set k 0
    foreach gate $gates {
        set pin [get_full_name [$gate findITerm CLK]]
        set buffer [insert_buffer -buffer_cell $cell -load_pins [list $pin] \
            -buffer_name capture_late_${index}_$k -net_name capture_late_net_${index}_$k]
        lappend names [get_full_name $buffer]
        incr k
    }
    estimate_parasitics -placement
    return $names
}

proc capture_remove {names} {
    global block
    if {[llength $names] == 0} {
        error "capture_lateness: nothing to remove"
    }
    foreach name $names {
        if {[$block findInst $name] eq "NULL"} {
            error "capture_lateness: no instance $name to remove"
        }
    }
    remove_buffers {*}$names
    estimate_parasitics -placement
}

set rows {}
set index 0
foreach group $groups {
    lassign $group sram gates d_pins q_pins clock_pins
    set read [capture_worst $d_pins]
    set launch [capture_worst $q_pins]
    set chosen none
    set chosen_read $read
    set chosen_launch $launch
    set tried {}
    if {$read < $read_target} {
        foreach cell $lateness_cells {
            set names [capture_insert $index $gates $cell]
            set cell_read [capture_worst $d_pins]
            set cell_launch [capture_worst $q_pins]
            set cell_skew [expr {[capture_latest $clock_pins] - $sram_earliest}]
            capture_remove $names
            set lateness [expr {$cell_read - $read}]
            lappend tried [format "%s %+.3f/%+.3f/%.3f" $cell $cell_read $cell_launch $cell_skew]
            if {$cell_launch < $launch_margin || $lateness > $lateness_max || $cell_skew > $skew_max} {
                continue
            }
            if {$chosen eq "none" || $cell_read > $chosen_read} {
                set chosen $cell
                set chosen_read $cell_read
                set chosen_launch $cell_launch
            }
            if {$cell_read >= $read_target} {
                break
            }
        }
    }
    if {$chosen ne "none"} {
        capture_insert $index $gates $chosen
    }
    set final_read [capture_worst $d_pins]
    set final_launch [capture_worst $q_pins]
    set final_skew [expr {[capture_latest $clock_pins] - $sram_earliest}]
    lappend rows [format "%-30s %5d %-22s %+8.3f %+8.3f %+8.3f %+8.3f %+8.3f %8.3f" $sram [llength $gates] \
        $chosen $read $final_read $launch $final_launch [expr {$final_read - $read}] $final_skew]
    utl::info FLW 951 "capture_lateness: $sram tried [join $tried {, }]"
    incr index
}

set header [format "%-30s %5s %-22s %8s %8s %8s %8s %8s %8s" group gates cell read read_now launch launch_now lateness skew]
utl::info FLW 952 "capture_lateness: read and launched setup slack of each capture group, ns\n$header\n[join $rows \n]"
foreach row $rows {
    # A launched path under its margin is the one failure this step may not
    # leave behind; a read path short of its target is left to repair
    if {[lindex $row 6] < $launch_margin && [lindex $row 2] ne "none"} {
        error "capture_lateness: [lindex $row 0] launches paths at [lindex $row 6] ns, under $launch_margin"
    }
}
