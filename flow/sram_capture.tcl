# -----------------------------------------------------------------------------
# sram_capture.tcl
# SRAM read capture registers beside the macros' output pins
# -----------------------------------------------------------------------------

# Sourced twice. After the floorplan (::sram_capture_move 0) it holds the
# read nets from every repair, before timing-driven placement can buffer
# them; after global placement (::sram_capture_move 1), before the chains are
# stitched, it also moves the registers. Each output pin A_DOUT[i] of every
# SRAM drives one net whose only load is the D pin of its capture register:
# the RTL captures the whole word with no cell between. The script stops if a
# net has another load, a cell between or no register. Each capture register
# is moved out of the halo beside its pin, at the pin's height, and the
# legalizer later puts it on the nearest free site. A buffer on a read net
# costs more than the few micrometres of wire that it would drive.

global sram_capture_move
set capture_block [ord::get_db_block]
set moved 0
set held  0

foreach inst [$capture_block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {$::sram_capture_move} {
        set box  [$inst getBBox]
        set halo [$inst getHalo]
        if {$halo eq "NULL"} {
            error "sram_capture: [$inst getName] has no halo"
        }
    }
    set pins 0
    foreach iterm [$inst getITerms] {
        if {![string match {A_DOUT\[*\]} [[$iterm getMTerm] getName]]} {
            continue
        }
        incr pins
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "sram_capture: [$inst getName]/[[$iterm getMTerm] getName] drives no net"
        }
        set loads {}
        foreach load [$net getITerms] {
            if {$load ne $iterm} {
                lappend loads $load
            }
        }
        if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} {
            error "sram_capture: [$net getName] from [$inst getName] has [llength $loads] loads, not one capture register"
        }
        set load [lindex $loads 0]
        set register [$load getInst]
        if {![[$register getMaster] isSequential] || [[$load getMTerm] getName] ne "D"} {
            error "sram_capture: [$net getName] from [$inst getName] reaches [$register getName]/[[$load getMTerm] getName], not the D pin of a register"
        }

        $net setDoNotTouch 1
        incr held
        if {!$::sram_capture_move} {
            continue
        }

        # The pin faces a channel: the register goes beyond the halo on
        # that side, with its lower edge at the pin's height
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set width [[$register getMaster] getWidth]
        set height [[$register getMaster] getHeight]
        if {$pin_x - [$box xMin] > [$box xMax] - $pin_x} {
            set x [expr {[$box xMax] + [$halo xMax]}]
        } else {
            set x [expr {[$box xMin] - [$halo xMin] - $width}]
        }
        set y [expr {$pin_y - $height / 2}]
        $register setLocation $x $y
        $register setPlacementStatus PLACED
        incr moved
    }
    if {$pins != 64} {
        error "sram_capture: [$inst getName] has $pins A_DOUT pins, expected 64"
    }
}
if {$held != 512 || ($::sram_capture_move && $moved != 512)} {
    error "sram_capture: moved $moved capture registers, expected 512"
}
utl::info FLW 950 "sram_capture: $moved capture registers beside their SRAM pins, $held read nets held from repair"
