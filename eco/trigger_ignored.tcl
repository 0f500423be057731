# -----------------------------------------------------------------------------
# trigger_ignored.tcl
# Release 1.2 change in metal on the routed R10
# -----------------------------------------------------------------------------

# Reads the routed database of R10 and writes that of release 1.2. Only
# spare cells of R10 are used: no cell is added, removed or moved. Net and
# cell names below are those of the R10 netlist, each checked against the
# cell that drives it before it is used.
set platform $::env(PLATFORM_DIR)
read_db $::env(ECO_START)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set log   [open $::env(ECO_REPORT) w]

proc note {text} {
    puts $::log $text
    puts $text
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

# The net's driver must be the given kind of cell
proc driven_by {name master} {
    set net [find_net $name]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set found [[[$iterm getInst] getMaster] getName]
            if {![string match $master $found]} {
                error "eco: $name is driven by $found, not $master"
            }
            return $net
        }
    }
    error "eco: $name has no driver"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# -----------------------------------------------------------------------------
# Nets of R10 that the change reads
# -----------------------------------------------------------------------------

# Register file, beside the clear and enable logic of flag 0

set write_status_n   [driven_by _048341_ sg13g2_nand2_1]
set write_data_n     [driven_by net6542 sg13g2_inv_*]
set write_data       [driven_by net14934 sg13g2_inv_*]
set write_enable_n   [driven_by _048454_ sg13g2_nand2_1]
set write_enable     [driven_by _048455_ sg13g2_inv_1]
set select_status    [driven_by net17784 sg13g2_buf_*]
set select_enable    [driven_by net23519 sg13g2_buf_*]
set read_global_n    [driven_by net11106 sg13g2_buf_*]
set run_enable_n     [driven_by _002288_ sg13g2_inv_1]
set trigger          [driven_by trig_pulse_event sg13g2_sdfrbpq_*]

# The enable and clear paths of flag 0 and enable 0 must use the same nets.
# The global read strobe and the STATUS offset are taken from copies with
# few loads, so that no driver exceeds the library's fanout of 8 and the
# other loads keep their wire.
foreach {inst pin net} [list \
        [find_inst rebuffer11106] A [driven_by _048227_ sg13g2_nand2_1] \
        [find_inst _103938_] A1 $write_status_n \
        [find_inst _103967_] A1 $write_enable_n \
        [find_inst _103967_] B2 $write_enable \
        [find_inst fanout22270] A $select_status \
        [find_inst _073975_] B2 $select_enable] {
    if {[pin_net $inst $pin] ne $net} {
        error "eco: [$inst getName]/$pin is not on [$net getName]"
    }
}

# The interrupt is a NAND of three AO22 terms. The third one gains the new
# flag, so its input of the NAND is taken over.
set irq_flop   [find_inst {u_register_file.irq$_DFF_PN0_}]
set irq_nand   [find_inst _066704_]
if {[pin_net $irq_flop D] ne [pin_net $irq_nand Y]} {
    error "eco: _066704_ does not drive the interrupt register"
}
set irq_term   [pin_net $irq_nand C]

# Read data bit 14 of the register answer
set read_flop  [find_inst {u_register_file.host_rdata[14]$_DFFE_PN0P_}]
set read_next  [pin_net $read_flop D]

# Scan chain neighbours, the reset and the scan enable of the nearest core
# registers on the same clock leaf
set chain_from [find_inst {u_register_file.snap_cavity[0]$_DFFE_PN0P_}]
set chain_to   [find_inst {u_register_file.snap_cavity[1]$_DFFE_PN0P_}]
if {[pin_net $chain_to SCD] ne [pin_net $chain_from Q]} {
    error "eco: snap_cavity\[0\] does not feed snap_cavity\[1\] on its chain"
}
set chain_data   [pin_net $chain_from Q]
set scan_enable  [pin_net $chain_to SCE]

# The core reset one buffer ahead of that of the neighbour, whose own
# buffer drives 7 loads already
set neighbour_reset [pin_net $chain_to RESET_B]
set core_reset ""
foreach iterm [$neighbour_reset getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set core_reset [pin_net [$iterm getInst] A]
    }
}
if {$core_reset eq ""} {
    error "eco: the reset of [$chain_to getName] is not driven by a buffer"
}
set core_leaf    [pin_net $chain_to CLK]

# -----------------------------------------------------------------------------
# Spare clusters
# -----------------------------------------------------------------------------

# The flag, its enable and their set, clear and interrupt logic take the
# spare cluster nearest the centroid of the pins that they join, with two
# spare flops on the clk_core leaf of the chain neighbours. The read-back
# term takes cluster 61. The clusters nearer the read data register (14, 15,
# 50 and 12) would leave a register of R10 beyond the floorplan's 250 um of
# an a22oi or o21ai once cluster 64 has given its own, and cluster 61
# leaves 242 um at most.
set read_cluster 61
proc centroid {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [centre $inst] cx cy
        incr x $cx
        incr y $cy
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc driver_insts {nets} {
    set insts {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend insts [$iterm getInst]
            }
        }
    }
    return $insts
}

set clusters [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_c(\d+)_} [$inst getName] -> index]} {
        dict lappend clusters $index $inst
    }
}

proc nearest_cluster {point needs_flops leaf skip} {
    lassign $point px py
    set best ""
    set best_distance 0
    dict for {index insts} $::clusters {
        if {$index in $skip} {
            continue
        }
        if {$needs_flops} {
            set flops 0
            foreach inst $insts {
                if {[string match *_flop_* [$inst getName]] && [pin_net $inst CLK] eq $leaf} {
                    incr flops
                }
            }
            if {$flops < 2} {
                continue
            }
        }
        lassign [centroid $insts] cx cy
        set distance [expr {abs($cx - $px) + abs($cy - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    return [list $best [expr {$best_distance / double($::dbu)}]]
}

set flag_pins [concat [driver_insts [list $write_status_n $write_data_n $write_data $write_enable_n \
    $write_enable $run_enable_n $trigger $irq_term]] [list $irq_nand $chain_to]]
set read_pins [concat [driver_insts [list $select_status $select_enable $read_global_n $read_next]] \
    [list $read_flop]]

lassign [nearest_cluster [centroid $flag_pins] 1 $core_leaf {}] flag_cluster flag_distance
note [format "flag logic: cluster %d, %.1f um from the centroid of its pins" $flag_cluster $flag_distance]
lassign [centroid [dict get $clusters $read_cluster]] x y
lassign [centroid $read_pins] px py
note [format "read term:  cluster %d, %.1f um from the centroid of its pins" $read_cluster \
    [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]]

proc spare {cluster kind} {
    foreach inst [dict get $::clusters $cluster] {
        if {[string match "spare_c${cluster}_${kind}_*" [$inst getName]] && ![info exists ::used([$inst getName])]} {
            set ::used([$inst getName]) 1
            $inst setDoNotTouch 0
            return $inst
        }
    }
    error "eco: cluster $cluster has no free $kind"
}

# Spare flops on the chain neighbours' clock leaf
proc spare_flop {cluster leaf} {
    foreach inst [dict get $::clusters $cluster] {
        if {[string match "spare_c${cluster}_flop_*" [$inst getName]] && ![info exists ::used([$inst getName])]
                && [pin_net $inst CLK] eq $leaf} {
            set ::used([$inst getName]) 1
            $inst setDoNotTouch 0
            return $inst
        }
    }
    error "eco: cluster $cluster has no free flop on [$leaf getName]"
}

set ignored_flop  [spare_flop $flag_cluster $core_leaf]
set enable_flop   [spare_flop $flag_cluster $core_leaf]
set keep_gate     [spare $flag_cluster o21ai_1]
set event_gate    [spare $flag_cluster nand2_1]
set next_gate     [spare $flag_cluster nand2_1]
set enable_gate   [spare $flag_cluster a22oi_1]
set enable_inv    [spare $flag_cluster inv_1]
set irq_inv       [spare $flag_cluster inv_1]
set irq_gate      [spare $flag_cluster a21oi_1]
set read_gate     [spare $read_cluster a22oi_1]
set read_or       [spare $read_cluster o21ai_1]
set read_inv      [spare $read_cluster inv_1]

# -----------------------------------------------------------------------------
# Connections
# -----------------------------------------------------------------------------

# The global router keeps the routes of every net that is not touched, and
# takes the flow's layers and capacities for the others
source flow/global_route.tcl
global_route -start_incremental

# Every net whose pins change is rerouted, tie nets included
set touched [dict create]

proc touch {net} {
    dict set ::touched [$net getName] $net
}

# Spare cells and their tie nets are dont_touch in R10, and lose it where
# the change takes them
proc attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "eco: cannot create net $name"
    }
    $net setSigType SIGNAL
    return $net
}

proc drive {inst pin name} {
    set net [new_net $name]
    attach $inst $pin $net
    return $net
}

# Flag outputs
set ignored     [drive $ignored_flop Q eco1_trigger_ignored]
set enabled     [drive $enable_flop Q eco1_irq_enable_ignored]

# TRIGGER_IGNORED: kept unless cleared, set by a trigger while disabled
attach $keep_gate A1 $write_status_n
attach $keep_gate A2 $write_data_n
attach $keep_gate B1 $ignored
set keep_n      [drive $keep_gate Y eco1_flag_keep_n]
attach $event_gate A $trigger
attach $event_gate B $run_enable_n
set event_n     [drive $event_gate Y eco1_ignored_event_n]
attach $next_gate A $keep_n
attach $next_gate B $event_n
attach $ignored_flop D [drive $next_gate Y eco1_flag_next]

# IRQ_ENABLE[14]: loaded by a write of IRQ_ENABLE
attach $enable_gate A1 $write_enable_n
attach $enable_gate A2 $enabled
attach $enable_gate B1 $write_data
attach $enable_gate B2 $write_enable
attach $enable_inv A [drive $enable_gate Y eco1_enable_next_n]
attach $enable_flop D [drive $enable_inv Y eco1_enable_next]

# Interrupt: the third AND term of the NAND also falls when both are set
attach $irq_inv A $irq_term
attach $irq_gate A1 $ignored
attach $irq_gate A2 $enabled
attach $irq_gate B1 [drive $irq_inv Y eco1_irq_term_n]
attach $irq_nand C [drive $irq_gate Y eco1_irq_term]

# Read data bit 14: the old value, or either new bit on a global read of
# its register
attach $read_gate A1 $ignored
attach $read_gate A2 $select_status
attach $read_gate B1 $enabled
attach $read_gate B2 $select_enable
attach $read_inv A $read_next
attach $read_or A1 $read_global_n
attach $read_or A2 [drive $read_gate Y eco1_read_extra_n]
attach $read_or B1 [drive $read_inv Y eco1_read_hold_n]
attach $read_flop D [drive $read_or Y eco1_read_data]

# Reset, scan enable and chain order: snap_cavity[0], the flag, its
# enable, snap_cavity[1]
foreach flop [list $ignored_flop $enable_flop] {
    attach $flop RESET_B $core_reset
    attach $flop SCE $scan_enable
}
attach $ignored_flop SCD $chain_data
attach $enable_flop SCD $ignored
attach $chain_to SCD $enabled

# Stitch report of release 1.2: the chain of the new flops, found by walking
# back from them to its scan input, is two flops longer than in R10
proc chain_input {net} {
    for {set step 0} {$step < 100000} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
                return $index
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "eco: [$net getName] has no driver on the way to a scan input"
        }
        set master [$driver getMaster]
        if {[$master isSequential]} {
            set net [pin_net $driver SCD]
        } else {
            set inputs {}
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend inputs [$iterm getNet]
                }
            }
            if {[llength $inputs] != 1} {
                error "eco: [$driver getName] on the chain is not a buffer"
            }
            set net [lindex $inputs 0]
        }
    }
    error "eco: no scan input found"
}

set chain [chain_input $chain_data]
set report_in  [open $::env(ECO_CHAIN_REPORT_BASE)]
set report_out [open $::env(ECO_CHAIN_REPORT) w]
while {[gets $report_in line] >= 0} {
    if {[lindex $line 0] eq $chain} {
        set fields [regexp -all -inline {\S+} $line]
        lset fields 2 [expr {[lindex $fields 2] + 2}]
        set line [format "%-5s %-9s %8s  %-40s %s" {*}$fields]
    }
    puts $report_out $line
}
close $report_in
close $report_out
note "scan chain $chain gains the two flops between [$chain_from getName] and [$chain_to getName]"

note "cells used:"
set used_list [open $::env(ECO_USED_SPARES) w]
foreach inst [list $ignored_flop $enable_flop $keep_gate $event_gate $next_gate $enable_gate $enable_inv \
        $irq_inv $irq_gate $read_gate $read_or $read_inv] {
    puts $used_list [$inst getName]
    lassign [centre $inst] x y
    note [format "  %-28s %-18s %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

close $used_list

# The library allows a fanout of 8
dict for {name net} $touched {
    set fanout 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr fanout
        }
    }
    if {$fanout > 8} {
        error "eco: $name drives $fanout inputs, more than 8"
    }
}

# A tie net left with no load keeps its cell, without wires
dict for {name net} $touched {
    if {[llength [$net getITerms]] < 2 && [string match spare_* $name]} {
        note "tie net $name has no load left"
    }
}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Fill comes out of one box around the pins of every touched net, on every
# fill layer, and goes back into it after routing by the block's own fill
# rules. The fill taken out reaches 1 um further than the fill put back, so
# that old and new fill keep their spacing.
set margin [expr {round($::env(ECO_FILL_MARGIN_UM) * $dbu)}]
set guard  [expr {round(1.0 * $dbu)}]
set xs {}
set ys {}
dict for {name net} $touched {
    foreach iterm [$net getITerms] {
        lassign [centre [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set area [list [expr {[lindex $xs 0] - $margin}] [expr {[lindex $ys 0] - $margin}] \
    [expr {[lindex $xs end] + $margin}] [expr {[lindex $ys end] + $margin}]]
lassign $area x1 y1 x2 y2
note [format "fill box: %.1f %.1f %.1f %.1f um" [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
    [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]

proc fill_counts {} {
    set counts [dict create]
    foreach fill [$::block getFills] {
        dict incr counts [[$fill getTechLayer] getName]
    }
    return $counts
}
set fills_before [fill_counts]

set removed 0
foreach fill [$block getFills] {
    set shape [$fill getRect]
    if {[$shape xMax] > $x1 - $guard && [$shape xMin] < $x2 + $guard
            && [$shape yMax] > $y1 - $guard && [$shape yMin] < $y2 + $guard} {
        odb::dbFill_destroy $fill
        incr removed
    }
}
note "fill removed: $removed shapes"

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1 \
    -output_drc $::env(ECO_DRC_REPORT)
if {[check_antennas -report_file $::env(ECO_ANTENNA_REPORT)]} {
    error "eco: antenna violations on the new wires, see $::env(ECO_ANTENNA_REPORT)"
}

note "touched nets: [dict size $touched]"
set total 0
foreach name [lsort [dict keys $touched]] {
    set wire [[dict get $touched $name] getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    set total [expr {$total + $length}]
    note [format "  %-36s %9.1f um" $name [expr {$length / double($dbu)}]]
}
note [format "wire of the touched nets: %.1f um" [expr {$total / double($dbu)}]]

density_fill -rules $::env(ECO_FILL_RULES) -area [list [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
    [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
set fills_after [fill_counts]
note [format "%-10s %10s %10s" layer "R10 fill" "new fill"]
dict for {layer count} $fills_before {
    note [format "%-10s %10d %10d" $layer $count [dict get $fills_after $layer]]
}

# The flow's fill clearance runs again on the new fill, and writes the
# database of release 1.2
close $log
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set ::env(LAYER_RC_CORNER) slow
source flow/layer_rc.tcl
source flow/fill_clearance.tcl
