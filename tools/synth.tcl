# -----------------------------------------------------------------------------
# synth.tcl
# Synthesis of the field regulator at the slow corner
# -----------------------------------------------------------------------------
#
# Run from the project root:
#   gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES...

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set top field_regulator
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set threads 8
if {[info exists ::env(SYNTH_THREADS)]} {
    set threads $::env(SYNTH_THREADS)
}
set_thread_count $threads

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# The standard cells come first and set the units, the SRAM comes last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef -library $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# Scan flops come with the layout. The gate without a test enable serves only
# the OCC wrappers, which place it by hand.
set_dont_use {
    sg13g2_sdf*
    sg13g2_lgcp_1
    sg13g2_dfrbp_2
    sg13g2_dlygate*
    sg13g2_ebufn* sg13g2_einvn*
    sg13g2_sighold sg13g2_antennanp
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

# Named resets let clock gating see which asynchronous clears are resets
set_reset_inputs {rst_core_n rst_dac_n rst_adc_n hresetn}

# A trial of another cavity count passes its parameters here
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach parameter $::env(SYNTH_PARAMETERS) {
        lappend parameters -parameter $parameter
    }
}
read_rtl -top $top {*}$parameters {*}$rtl_files

# Every register of the RTL stays under its own name and polarity, so that the
# register-by-register checks against the RTL pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc_file

# Register enables become clock gates with a test enable, which synthesis ties
# low and the layout joins to scan_en. Eight registers at most behind a gate
# keep its output within the library's fanout limit without a tree. An
# asynchronous clear that logic other than a buffer sits in front of keeps
# its registers' enables as multiplexers, which is why the reset
# synchronizers have no test bypass.
set_clock_gating -cells sg13g2_slgcp_1 -max_bits 8

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

file mkdir $out_dir
synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
write_hints $out_dir/hints

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 40 -format end > $out_dir/endpoints.txt
report_checks -path_count 10 > $out_dir/paths.txt
report_check_types -violators > $out_dir/design_rules.txt

# -----------------------------------------------------------------------------
# Flops by clock domain
# -----------------------------------------------------------------------------

# An OCC's pulse generator runs on the raw functional clock, straight from the
# pin, and stays out of the scan chains. Every other flop behind a clock is a
# scan flop of that domain, and a chain holds at most 300 of them.
set summary [open $out_dir/summary.txt w]
puts $summary [format "%-10s %8s %8s %8s %8s" domain flops occ chains gates]
set scan_flops 0
set chains 0
foreach clock {clk_core clk_dac clk_adc hclk} {
    set domain 0
    set occ 0
    set gates 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set ref [get_property $cell ref_name]
        if {![string match sg13g2_* $ref]} continue
        if {[string match *gcp_* $ref]} {
            incr gates
        } elseif {[get_full_name [get_nets -of_objects $pin]] eq $clock} {
            incr occ
        } else {
            incr domain
        }
    }
    set domain_chains [expr {($domain + 299) / 300}]
    incr scan_flops $domain
    incr chains $domain_chains
    puts $summary [format "%-10s %8d %8d %8d %8d" $clock $domain $occ $domain_chains $gates]
}
set all_flops 0
set all_gates 0
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    if {$ref eq "sg13g2_slgcp_1"} {
        incr all_gates
    }
}
foreach cell [all_registers -cells] {
    set ref [get_property $cell ref_name]
    if {[string match sg13g2_* $ref] && ![string match *gcp_* $ref]} {
        incr all_flops
    }
}
puts $summary [format "%-10s %8d %8s %8d" total $scan_flops "" $chains]
puts $summary "flops in the netlist: $all_flops"
puts $summary "inferred clock gates: $all_gates"
puts $summary ""
set cell_area 0.0
set macro_area 0.0
set macros 0
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} {
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        incr macros
    } else {
        set cell_area [expr {$cell_area + [get_property $cell area]}]
    }
}
puts $summary "cells: [expr {[llength [get_cells *]] - $macros}] and $macros macros"
puts $summary [format "area: %.0f um2 of cells, %.0f um2 of macros" $cell_area $macro_area]
puts $summary "worst setup slack under the synthesis constraints: [worst_slack -max]"
puts $summary "total negative slack under the synthesis constraints: [total_negative_slack -max]"
close $summary
