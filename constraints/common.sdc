# -----------------------------------------------------------------------------
# common.sdc
# Drivers, loads and derates for every mode
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_dac clk_adc hclk scan_clk}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {
    rst_core_n rst_dac_n rst_adc_n hresetn
    adc_valid adc_frame adc_data*
    ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_ready ahb_wdata*
    trig_pulse trig_segment
    test_mode scan_en test_domain* scan_in*
}]

set_load 0.015 [all_outputs]

set_max_fanout 8 [current_design]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
