# -----------------------------------------------------------------------------
# capture_report.tcl
# SRAM read capture groups: cells after the pin, clock lateness and slack
# -----------------------------------------------------------------------------

# Loaded as path_breakdown.tcl loads a stage: one mode's constraints with the
# built tree, one corner, and the flow's routed extraction. For each SRAM the
# report gives the most cells that any read path passes between an A_DOUT
# pin and its capture register, the clock arrival at the macro and the
# latest and earliest at its capture registers, the worst setup slack of the
# read paths, and the worst setup slack of the paths that the capture
# registers launch. Every read net must end at a register's D pin.
set platform $::env(PLATFORM_DIR)
read_db $::env(STAGE_DB)

switch $::env(TIMING_CORNER) {
    slow {
        read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
        read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
    }
    fast {
        read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
        read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
    }
    default {
        error "capture_report: unknown corner $::env(TIMING_CORNER)"
    }
}

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set ::env(LAYER_RC_CORNER) $::env(TIMING_CORNER)
source flow/layer_rc.tcl
set spef [file rootname [file normalize $::env(CAPTURE_REPORT)]].spef
extract_parasitics -ext_model_file $::env(TIMING_EXTRACTION_RULES)
write_spef $spef
read_spef $spef
file delete $spef

set rows {}
set failures {}
set srams [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_cells *u_sram]]
foreach cell $srams {
    set sram [get_full_name $cell]
    set most_cells 0
    set read_worst 1e30
    set launch_worst 1e30
    set clock_late -1e30
    set clock_early 1e30
    set registers 0
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set pin_name [get_full_name $pin]
        set path_ends [find_timing_paths -path_delay max -from $pin -group_path_count 1]
        if {[llength $path_ends] != 1} {
            lappend failures "$pin_name: no timed read path"
            continue
        }
        set path_end [lindex $path_ends 0]
        set points [get_property $path_end points]
        set end_pin [get_property [lindex $points end] pin]
        set register [get_property $end_pin instance]
        if {[get_property $end_pin lib_pin_name] ne "D" || ![get_property [get_property $register liberty_cell] is_sequential]} {
            lappend failures "$pin_name ends at [get_full_name $end_pin], not at a register's D pin"
            continue
        }
        # Cells between the pin and the register: every instance that the
        # path passes, other than the macro and the register
        set cells {}
        foreach point [lrange $points 1 end-1] {
            lappend cells [get_full_name [get_property [get_property $point pin] instance]]
        }
        set cells [llength [lsort -unique $cells]]
        set most_cells [expr {max($most_cells, $cells)}]
        set read_worst [expr {min($read_worst, [get_property $path_end slack])}]

        set clock_pin [get_pins -of_objects $register -filter "lib_pin_name == CLK"]
        set arrival [get_property $clock_pin arrival_max_rise]
        set clock_late [expr {max($clock_late, $arrival)}]
        set clock_early [expr {min($clock_early, $arrival)}]
        set launched [find_timing_paths -path_delay max -from $clock_pin -group_path_count 1]
        foreach launched_end $launched {
            set launch_worst [expr {min($launch_worst, [get_property $launched_end slack])}]
        }
        incr registers
    }
    set macro_clock [get_property [get_pins -of_objects $cell -filter "lib_pin_name == A_CLK"] arrival_max_rise]
    lappend rows [format "%-30s %9d %5d %10.3f %10.3f %10.3f %9.3f %+9.3f %+9.3f" $sram $registers $most_cells \
        $macro_clock $clock_early $clock_late [expr {$clock_late - $macro_clock}] $read_worst $launch_worst]
}

set report [open $::env(CAPTURE_REPORT) w]
puts $report "# Written by flow/capture_report.tcl: SRAM read capture groups, $::env(PATH_MODE) mode,\n# $::env(TIMING_CORNER) corner, $::env(SPEED_GRADE) MHz grade, routed extraction; times in ns"
puts $report [format "%-30s %9s %5s %10s %10s %10s %9s %9s %9s" sram registers cells macro_clk reg_early reg_late lateness read_wns launch_wns]
puts $report [join $rows \n]
close $report
if {[llength $rows] != 8} {
    lappend failures "found [llength $rows] SRAMs, expected 8"
}
if {[llength $failures] > 0} {
    error "capture_report: [join $failures {; }]"
}
