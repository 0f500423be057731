# -----------------------------------------------------------------------------
# scan_delays.tcl
# SDF of the routed layout in shift mode
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Layout and corner
# -----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
read_db $::env(STAGE_DB)

switch $::env(SCAN_CORNER) {
    slow {
        read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
        read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
    }
    fast {
        read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
        read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
    }
    default {
        error "scan_delays: unknown corner $::env(SCAN_CORNER)"
    }
}

set ::clock_tree_built 1
read_sdc $::env(SCAN_SDC)

# -----------------------------------------------------------------------------
# Extracted wires
# -----------------------------------------------------------------------------

# Extracted parasitics reach the timer only through a SPEF
# Cut resistances of the flow (layer_rc.tcl)
set ::env(LAYER_RC_CORNER) $::env(SCAN_CORNER)
source flow/layer_rc.tcl
set spef [file rootname [file normalize $::env(SCAN_SDF)]].spef
extract_parasitics -ext_model_file $::env(SCAN_EXTRACTION_RULES)
write_spef $spef
read_spef $spef
file delete $spef

# -----------------------------------------------------------------------------
# Shift-mode slack and delays
# -----------------------------------------------------------------------------

# The slack goes to the log, beside the simulation that uses the same delays
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Arcs that the timer leaves out, from the reset pins and from pins held by
# case analysis, still get their delays, so that no path of the simulation
# stays at zero delay
write_sdf -divider / -digits 4 -compute_unused_arcs $::env(SCAN_SDF)
