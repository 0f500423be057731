# -----------------------------------------------------------------------------
# domain_cells.tcl
# Cells of the hclk domain, for the power estimate of a faster grade
# -----------------------------------------------------------------------------

# Reads the routed database with the functional constraints and lists every
# cell that belongs to the hclk domain: its registers, the logic in the
# fan-in of their data and enable pins up to the nearest register or port,
# the clock tree of hclk, and the logic between hclk registers and the
# output ports. The rest of the block runs on clocks from the LO.
set platform $::env(PLATFORM_DIR)
read_db $::env(STAGE_DB)
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
read_sdc constraints/func.sdc

set registers [all_registers -clock hclk -cells]
if {[llength $registers] == 0} {
    error "domain_cells: no register is clocked by hclk"
}
set data_pins [all_registers -clock hclk -data_pins]
set clock_pins [all_registers -clock hclk -clock_pins]
# The walk returns cell names; registers of other domains end it
set sequential [dict create]
foreach cell [all_registers -cells] {
    dict set sequential [get_full_name $cell] 1
}
set cells [dict create]
foreach cell $registers {
    dict set cells [get_full_name $cell] register
}
foreach handle [get_fanin -to $data_pins -only_cells -flat] {
    set name [get_full_name $handle]
    if {$name eq ""} {
        continue
    }
    if {![dict exists $cells $name] && ![dict exists $sequential $name]} {
        dict set cells $name logic
    }
}
foreach handle [get_fanin -to $clock_pins -only_cells -flat -trace_arcs all] {
    set name [get_full_name $handle]
    if {$name eq ""} {
        continue
    }
    if {![dict exists $cells $name]} {
        dict set cells $name clock
    }
}
set outputs [get_ports {ahb_rdata* ahb_readyout ahb_resp}]
foreach handle [get_fanin -to $outputs -only_cells -flat] {
    set name [get_full_name $handle]
    if {$name eq ""} {
        continue
    }
    if {![dict exists $cells $name] && ![dict exists $sequential $name]} {
        dict set cells $name logic
    }
}
set out [open $::env(DOMAIN_CELLS) w]
puts $out "# Written by flow/domain_cells.tcl: cells of the hclk domain of $::env(STAGE_DB)"
dict for {name kind} $cells {
    puts $out "$name\t$kind"
}
close $out
utl::info FLW 960 "domain_cells: [dict size $cells] cells in the hclk domain, [llength $registers] of them registers"
