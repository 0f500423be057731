# -----------------------------------------------------------------------------
# flow.sdc
# Layout constraints, functional and shift timing together
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

source constraints/grade.sdc

# test_mode and scan_en are left free, so every register behind a clock mux
# sees its functional clock and scan_clk, and shift paths get hold repair
create_clock -name clk_core -period $::grade_period(clk_core) [get_ports clk_core]
create_clock -name clk_dac  -period $::grade_period(clk_dac) [get_ports clk_dac]
create_clock -name clk_adc  -period $::grade_period(clk_adc) [get_ports clk_adc]
create_clock -name hclk     -period $::grade_period(hclk) [get_ports hclk]
create_clock -name scan_clk -period $::grade_period(scan_clk) [get_ports scan_clk]
set_clock_uncertainty -setup $::grade_setup_uncertainty(clk_core) [get_clocks clk_core]
set_clock_uncertainty -setup $::grade_setup_uncertainty(clk_dac) [get_clocks clk_dac]
set_clock_uncertainty -setup $::grade_setup_uncertainty(clk_adc) [get_clocks clk_adc]
set_clock_uncertainty -setup $::grade_setup_uncertainty(hclk) [get_clocks hclk]
set_clock_uncertainty -setup $::grade_setup_uncertainty(scan_clk) [get_clocks scan_clk]
set_clock_uncertainty -hold  $::grade_hold_uncertainty(clk_core) [get_clocks clk_core]
set_clock_uncertainty -hold  $::grade_hold_uncertainty(clk_dac) [get_clocks clk_dac]
set_clock_uncertainty -hold  $::grade_hold_uncertainty(clk_adc) [get_clocks clk_adc]
set_clock_uncertainty -hold  $::grade_hold_uncertainty(hclk) [get_clocks hclk]
set_clock_uncertainty -hold  $::grade_hold_uncertainty(scan_clk) [get_clocks scan_clk]

source constraints/common.sdc
source constraints/functional.sdc

# -----------------------------------------------------------------------------
# Test access (scan_clk)
# -----------------------------------------------------------------------------

set scan_edge [at_mean_arrival scan_clk]
set_input_delay  {*}$scan_edge -max 20.0 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$scan_edge -min  0.0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$scan_edge -max 20.0 [get_ports scan_out*]
set_output_delay {*}$scan_edge -min  0.0 [get_ports scan_out*]

# The ADC and host pins are timed against scan_clk as well, as the shift mode
# times them. Their first flops take scan_clk through the test clock muxes,
# later than the mean scan_clk arrival that the budgets start from, and in R07
# three ADC inputs missed hold in shift by up to 6 ps without this repair.
set scan_inputs [get_ports {adc_valid adc_frame adc_data* ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_ready ahb_wdata*}]
set scan_outputs [get_ports {ahb_rdata* ahb_readyout ahb_resp}]
set_input_delay  {*}$scan_edge -max 20.0 $scan_inputs -add_delay
set_input_delay  {*}$scan_edge -min  0.0 $scan_inputs -add_delay
set_output_delay {*}$scan_edge -max 20.0 $scan_outputs -add_delay
set_output_delay {*}$scan_edge -min  0.0 $scan_outputs -add_delay

# test_mode and test_domain are static for a whole test. They set the clock
# muxes and OCCs and are bounded to half the scan period without a hold check.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {test_mode test_domain*}]
set_false_path -hold -from [get_ports {test_mode test_domain*}]

# -----------------------------------------------------------------------------
# Scan clock against the functional clocks
# -----------------------------------------------------------------------------

# A register runs on scan_clk or on its functional clock, never both, so a
# path launched by one and captured by the other is real only in capture,
# between domains, where the functional crossings above already bound it. It
# is bounded here to one scan period, which covers the scan pin budgets, and
# has no hold check.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks {clk_core clk_dac clk_adc hclk}]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {clk_core clk_dac clk_adc hclk}]

# Functional launch, scan_clk capture: the same registers seen the other way
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks {clk_core clk_dac clk_adc hclk}] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks {clk_core clk_dac clk_adc hclk}] -to [get_clocks scan_clk]
