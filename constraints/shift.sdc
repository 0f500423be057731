# -----------------------------------------------------------------------------
# shift.sdc
# Scan shift mode constraints
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

source constraints/grade.sdc

# Every OCC and test clock mux passes scan_clk to its domain
create_clock -name scan_clk -period $::grade_period(scan_clk) [get_ports scan_clk]

# clk_core and clk_dac keep running and clock only the pulse generators inside
# their OCCs, which watch scan_en for the start of capture. They keep the
# grade's functional period and uncertainty.
create_clock -name clk_core -period $::grade_period(clk_core) [get_ports clk_core]
create_clock -name clk_dac  -period $::grade_period(clk_dac) [get_ports clk_dac]

set_clock_uncertainty -setup $::grade_setup_uncertainty(scan_clk) [get_clocks scan_clk]
set_clock_uncertainty -setup $::grade_setup_uncertainty(clk_core) [get_clocks clk_core]
set_clock_uncertainty -setup $::grade_setup_uncertainty(clk_dac) [get_clocks clk_dac]
set_clock_uncertainty -hold  $::grade_hold_uncertainty(scan_clk) [get_clocks scan_clk]
set_clock_uncertainty -hold  $::grade_hold_uncertainty(clk_core) [get_clocks clk_core]
set_clock_uncertainty -hold  $::grade_hold_uncertainty(clk_dac) [get_clocks clk_dac]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Shift mode: test_mode and scan_en high select scan_clk in every clock mux and
# the scan input of every register
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/common.sdc

# -----------------------------------------------------------------------------
# Ports (scan_clk)
# -----------------------------------------------------------------------------

set scan_edge [at_mean_arrival scan_clk]
set scan_inputs [get_ports {
    adc_valid adc_frame adc_data*
    ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_ready ahb_wdata*
    trig_pulse trig_segment scan_in*
}]
set scan_outputs [get_ports {dac_data* ahb_rdata* ahb_readyout ahb_resp irq scan_out*}]
set_input_delay  {*}$scan_edge -max 20.0 $scan_inputs
set_input_delay  {*}$scan_edge -min  0.0 $scan_inputs
set_output_delay {*}$scan_edge -max 20.0 $scan_outputs
set_output_delay {*}$scan_edge -min  0.0 $scan_outputs

# -----------------------------------------------------------------------------
# Resets and test access
# -----------------------------------------------------------------------------

# The reset pins are held inactive while the chains shift. hresetn reaches the
# host registers directly, the others the clear pins of their domain's reset
# synchronizer, and rst_dac_n also the gates in front of dac_data. All are
# bounded to half the scan period without a hold check.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_dac_n rst_adc_n hresetn}]
set_false_path -hold -from [get_ports {rst_core_n rst_dac_n rst_adc_n hresetn}]

# The gates in front of dac_data meet the output budget of half the scan
# period, so that path is bounded to the whole period, which leaves it the
# same half as every other shift output.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_dac_n] -to [get_ports dac_data*]

# test_domain is static during a pattern and only selects the OCC that will
# pulse in capture. It is bounded to half the scan period without a hold check.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports test_domain*]
set_false_path -hold -from [get_ports test_domain*]
