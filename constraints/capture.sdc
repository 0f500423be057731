# -----------------------------------------------------------------------------
# capture.sdc
# At-speed capture mode constraints
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# clk_core and clk_dac reach their registers through the OCC clock gate and
# mux, which pass two pulses at the functional period. clk_adc and hclk
# registers run on scan_clk through their test clock muxes.
source constraints/grade.sdc

create_clock -name clk_core -period $::grade_period(clk_core) [get_ports clk_core]
create_clock -name clk_dac  -period $::grade_period(clk_dac) [get_ports clk_dac]
create_clock -name scan_clk -period $::grade_period(scan_clk) [get_ports scan_clk]
set_clock_uncertainty -setup $::grade_setup_uncertainty(clk_core) [get_clocks clk_core]
set_clock_uncertainty -setup $::grade_setup_uncertainty(clk_dac) [get_clocks clk_dac]
set_clock_uncertainty -setup $::grade_setup_uncertainty(scan_clk) [get_clocks scan_clk]
set_clock_uncertainty -hold  $::grade_hold_uncertainty(clk_core) [get_clocks clk_core]
set_clock_uncertainty -hold  $::grade_hold_uncertainty(clk_dac) [get_clocks clk_dac]
set_clock_uncertainty -hold  $::grade_hold_uncertainty(scan_clk) [get_clocks scan_clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Capture mode: the OCC muxes pass the gated functional clocks and the test
# clock muxes pass scan_clk
set_case_analysis 1 [get_ports test_mode]

# Capture mode: scan_en is low while the OCC issues its pulses
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc

# -----------------------------------------------------------------------------
# Timing system and DAC interfaces (clk_core, clk_dac)
# -----------------------------------------------------------------------------

set core_edge [at_mean_arrival clk_core]
set_input_delay  {*}$core_edge -max 4.2 [get_ports {trig_pulse trig_segment}]
set_input_delay  {*}$core_edge -min 0.0 [get_ports {trig_pulse trig_segment}]
set_output_delay {*}$core_edge -max 4.2 [get_ports irq]
set_output_delay {*}$core_edge -min 0.0 [get_ports irq]

set dac_edge [at_mean_arrival clk_dac]
set_output_delay {*}$dac_edge -max 2.4 [get_ports dac_data*]
set_output_delay {*}$dac_edge -min 0.0 [get_ports dac_data*]

# -----------------------------------------------------------------------------
# ADC and host interfaces (scan_clk)
# -----------------------------------------------------------------------------

set scan_edge [at_mean_arrival scan_clk]
set scan_inputs [get_ports {adc_valid adc_frame adc_data* ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_ready ahb_wdata*}]
set scan_outputs [get_ports {ahb_rdata* ahb_readyout ahb_resp}]
set_input_delay  {*}$scan_edge -max 20.0 $scan_inputs
set_input_delay  {*}$scan_edge -min  0.0 $scan_inputs
set_output_delay {*}$scan_edge -max 20.0 $scan_outputs
set_output_delay {*}$scan_edge -min  0.0 $scan_outputs

# -----------------------------------------------------------------------------
# Resets and test access
# -----------------------------------------------------------------------------

# The reset pins hold still during a pattern and reach the clear pins of their
# domain's reset synchronizer. Each path is bounded to one functional period of
# the domain and has no hold check.
set_max_delay $::grade_period(clk_core) -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# clk_dac reset, bounded to one clk_dac period. It also gates every dac_data
# bit, and that path takes the same bound less the output delay.
set_max_delay $::grade_period(clk_dac) -ignore_clock_latency -from [get_ports rst_dac_n]
set_false_path -hold -from [get_ports rst_dac_n]

# clk_adc reset, bounded to one clk_adc period
set_max_delay $::grade_period(clk_adc) -ignore_clock_latency -from [get_ports rst_adc_n]
set_false_path -hold -from [get_ports rst_adc_n]

# hresetn clears the host registers, which run on scan_clk, and holds still
# during a pattern. It is bounded to half the scan period without a hold check.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# test_domain is static during a pattern and selects the OCC that pulses.
# scan_in reaches only the scan inputs of the first register of each chain,
# which capture ignores. Both are bounded to half the scan period and have no
# hold check.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {test_domain* scan_in*}]
set_false_path -hold -from [get_ports {test_domain* scan_in*}]

# scan_out is read by the tester in shift mode only. The path from the last
# register of each chain is bounded to half the scan period without a hold
# check, and exists once the layout has stitched the chains.
set_max_delay 20.0 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

# One domain captures per pattern, so the paths between scan_clk (clk_adc and
# hclk registers) and clk_core are crossings as in functional mode: FIFO
# pointers, handshakes, toggles and held words, bounded to one clk_core period
# and without hold checks.
set_max_delay $::grade_period(clk_core) -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_core]

# Read pointers, acknowledges and read data from clk_core back to the clk_adc
# and hclk registers on scan_clk
set_max_delay $::grade_period(clk_core) -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks scan_clk]

# Output FIFO into clk_dac, bounded to one clk_dac period
set_max_delay $::grade_period(clk_dac) -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_dac]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_dac]

# Output FIFO read pointer, acknowledge and missing-word toggle back into clk_core
set_max_delay $::grade_period(clk_dac) -ignore_clock_latency -from [get_clocks clk_dac] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_dac] -to [get_clocks clk_core]
