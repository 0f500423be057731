# -----------------------------------------------------------------------------
# clock_roots.tcl
# Clock muxes and OCC gates moved to their sinks
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Sink centroid of each clock root
# -----------------------------------------------------------------------------

# Each root is the last cell ahead of its domain's tree: the OCC mux for
# clk_core and clk_dac, the test clock mux for clk_adc and hclk. The OCC's
# clock gate goes beside its mux, so the functional clock crosses the die
# once, on the net from the pin to the gate.
set roots {
    u_core_occ.u_mux.u_cell u_core_occ.u_gate.u_cell
    u_dac_occ.u_mux.u_cell  u_dac_occ.u_gate.u_cell
    u_adc_clock_mux.u_mux.u_cell {}
    u_ahb_clock_mux.u_mux.u_cell {}
}

foreach {root_name gate_name} $roots {
    set root [$block findInst $root_name]
    if {$root eq "NULL"} {
        error "clock_roots: no instance $root_name"
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[[$root findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
            continue
        }
        set inst [$iterm getInst]
        if {$inst eq $root} {
            continue
        }
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    if {$count == 0} {
        error "clock_roots: $root_name drives no sinks"
    }
    set x [expr {round($sum_x / $count)}]
    set y [expr {round($sum_y / $count)}]
    $root setLocation $x $y
    if {$gate_name ne ""} {
        [$block findInst $gate_name] setLocation $x $y
    }
    utl::info FLW 941 [format "Clock root %s placed at the centroid of %d sinks, (%.1f, %.1f) um" \
        $root_name $count [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# -----------------------------------------------------------------------------
# Spare flops
# -----------------------------------------------------------------------------

# The tree builder can't connect a sink that is dont_touch, so the spare
# flops are released for the tree and held again before repair
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 0
    }
}

# -----------------------------------------------------------------------------
# Clock layers
# -----------------------------------------------------------------------------

# Clock nets are routed on Metal4 and Metal5, whose resistance is a quarter
# of that of Metal2, so the tree builder prices and spaces its trunk
# buffers for them. The same range is set again at global routing.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
