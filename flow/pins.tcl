# -----------------------------------------------------------------------------
# pins.tcl
# Port placement by interface and edge
# -----------------------------------------------------------------------------

# The flow sources this file inside a procedure
global block die_llx die_lly die_urx die_ury horizontal_layer vertical_layer placed

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_llx  [expr {double([$die xMin]) / $dbu}]
set die_lly  [expr {double([$die yMin]) / $dbu}]
set die_urx  [expr {double([$die xMax]) / $dbu}]
set die_ury  [expr {double([$die yMax]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]

set south_pitch 4.8

# Lowest routing layers above Metal1 in each direction
set routing_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing_layers $layer
    }
}
set vertical_layer   ""
set horizontal_layer ""
foreach layer [lrange $routing_layers 1 end] {
    if {[$layer getDirection] eq "VERTICAL" && $vertical_layer eq ""} {
        set vertical_layer [$layer getName]
    }
    if {[$layer getDirection] eq "HORIZONTAL" && $horizontal_layer eq ""} {
        set horizontal_layer [$layer getName]
    }
}

# -----------------------------------------------------------------------------
# Ports by query
# -----------------------------------------------------------------------------

# Bus bits in index order, single ports in the order given
proc ports {args} {
    set names {}
    foreach pattern $args {
        set matches {}
        foreach bterm [$::block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend matches [$bterm getName]
            }
        }
        if {[llength $matches] == 0} {
            error "pins: no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $matches]
    }
    return $names
}

proc insert_middle {names clock} {
    set middle [expr {[llength $names] / 2}]
    return [linsert $names $middle $clock]
}

# Pins spaced evenly from start to end along one edge
proc place_along {names edge start end} {
    set count [llength $names]
    set step [expr {($end - $start) / $count}]
    set i 0
    foreach name $names {
        set position [expr {$start + ($i + 0.5) * $step}]
        switch $edge {
            west  { set layer $::horizontal_layer; set location [list $::die_llx $position] }
            east  { set layer $::horizontal_layer; set location [list $::die_urx $position] }
            south { set layer $::vertical_layer;   set location [list $position $::die_lly] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        dict set ::placed $name $edge
        incr i
    }
}

set placed [dict create]

# -----------------------------------------------------------------------------
# ADC, west edge
# -----------------------------------------------------------------------------

# The ADC capture sits in the logic band below the SRAM strips.
set macro_lly $core_ury
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_lly [expr {min($macro_lly, double([[$inst getBBox] yMin]) / $dbu)}]
    }
}
set adc_pins [insert_middle [ports rst_adc_n adc_valid adc_frame adc_data*] clk_adc]
place_along $adc_pins west $core_lly $macro_lly

# -----------------------------------------------------------------------------
# DAC, east edge
# -----------------------------------------------------------------------------

# Cavity 0 at the south end, each cavity's I and Q words together
set dac_pins [insert_middle [ports rst_dac_n dac_data*] clk_dac]
place_along $dac_pins east $core_lly $core_ury

# -----------------------------------------------------------------------------
# Timing, host and test, south edge
# -----------------------------------------------------------------------------

set middle [expr {($die_llx + $die_urx) / 2.0}]

set timing_pins [insert_middle [ports trig_pulse trig_segment irq rst_core_n] clk_core]
set timing_start [expr {$middle - [llength $timing_pins] * $south_pitch / 2.0}]
place_along $timing_pins south $timing_start [expr {$middle + [llength $timing_pins] * $south_pitch / 2.0}]

set host_pins [ports hclk hresetn ahb_sel ahb_trans* ahb_write ahb_size* ahb_addr* ahb_ready \
    ahb_wdata* ahb_readyout ahb_resp ahb_rdata*]
set host_start [expr {$timing_start - [llength $host_pins] * $south_pitch}]
place_along $host_pins south $host_start $timing_start

set scan_pins {}
foreach scan_in [ports scan_in*] scan_out [ports scan_out*] {
    lappend scan_pins $scan_in $scan_out
}
set test_pins [concat [ports test_mode test_domain* scan_en] $scan_pins [ports scan_clk]]
set test_start [expr {$host_start - [llength $test_pins] * $south_pitch}]
place_along $test_pins south $test_start $host_start

# -----------------------------------------------------------------------------
# Every port placed
# -----------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $placed [$bterm getName]]} {
        error "pins: port [$bterm getName] belongs to no interface"
    }
}
