# -----------------------------------------------------------------------------
# equivalence_netlist.tcl
# Layout netlist without the scan outputs
# -----------------------------------------------------------------------------
#
# Run by the router from the project root. EQUIV_LAYOUT names a database or a
# Verilog netlist, EQUIV_NETLIST the netlist to write.

set layout $::env(EQUIV_LAYOUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
    read_verilog $layout
    link_design field_regulator
}

# The chains end on scan_out, which the RTL ties low, so the reference has no
# such port either
set removed 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {$removed != 32} {
    puts "error: found $removed of the 32 scan_out bits"
    exit 1
}

write_verilog $::env(EQUIV_NETLIST)
