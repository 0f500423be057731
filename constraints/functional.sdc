# -----------------------------------------------------------------------------
# functional.sdc
# Functional port budgets, resets and clock crossings
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# ADC interface (clk_adc)
# -----------------------------------------------------------------------------

set adc_edge [at_mean_arrival clk_adc]
set adc_inputs [get_ports {adc_valid adc_frame adc_data*}]
set_input_delay {*}$adc_edge -max 4.2 $adc_inputs
set_input_delay {*}$adc_edge -min 0.0 $adc_inputs

# -----------------------------------------------------------------------------
# DAC interface (clk_dac)
# -----------------------------------------------------------------------------

set dac_edge [at_mean_arrival clk_dac]
set_output_delay {*}$dac_edge -max 2.4 [get_ports dac_data*]
set_output_delay {*}$dac_edge -min 0.0 [get_ports dac_data*]

# -----------------------------------------------------------------------------
# Host interface (hclk)
# -----------------------------------------------------------------------------

set host_edge [at_mean_arrival hclk]
set host_inputs [get_ports {hresetn ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_ready ahb_wdata*}]
set host_outputs [get_ports {ahb_rdata* ahb_readyout ahb_resp}]
set_input_delay  {*}$host_edge -max 11.0 $host_inputs
set_input_delay  {*}$host_edge -min  0.0 $host_inputs
set_output_delay {*}$host_edge -max 10.0 $host_outputs
set_output_delay {*}$host_edge -min  0.0 $host_outputs

# -----------------------------------------------------------------------------
# Timing system interface (clk_core)
# -----------------------------------------------------------------------------

set core_edge [at_mean_arrival clk_core]
set_input_delay  {*}$core_edge -max 4.2 [get_ports {trig_pulse trig_segment}]
set_input_delay  {*}$core_edge -min 0.0 [get_ports {trig_pulse trig_segment}]
set_output_delay {*}$core_edge -max 4.2 [get_ports irq]
set_output_delay {*}$core_edge -min 0.0 [get_ports irq]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# rst_core_n, rst_dac_n and rst_adc_n are asserted asynchronously and reach the
# clear pins of their domain's reset synchronizer, so the path from the pin is
# bounded to one period of that domain and has no hold check. hresetn is
# released in step with hclk and is timed as a host input.
set_max_delay $::grade_period(clk_core) -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# rst_dac_n also gates every dac_data bit, so that the bus is 0 from the pin's
# fall on. That path ends at the output and is bounded to the same clk_dac
# period, less the 2.4 ns output delay. It needs no hold check, because the
# lanes are still 0 when the pin rises again.
set_max_delay $::grade_period(clk_dac) -ignore_clock_latency -from [get_ports rst_dac_n]
set_false_path -hold -from [get_ports rst_dac_n]

# Asynchronous reset of the clk_adc synchronizer, bounded to one clk_adc period
set_max_delay $::grade_period(clk_adc) -ignore_clock_latency -from [get_ports rst_adc_n]
set_false_path -hold -from [get_ports rst_adc_n]

# -----------------------------------------------------------------------------
# Crossings between the asynchronous functional clocks
# -----------------------------------------------------------------------------

# Input FIFO: Gray pointers and clear handshake into clk_core, FIFO words read
# under the synchronized write pointer, and the frame error toggle. Each path
# is bounded to the shorter period of the pair, so the bits of a pointer arrive
# within one capture period of each other. Hold is not checked across the pair.
set_max_delay $::grade_period(clk_core) -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_core]

# Input FIFO: read pointer and clear acknowledge back into clk_adc
set_max_delay $::grade_period(clk_core) -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_adc]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_adc]

# Output FIFO: Gray write pointer, FIFO words and clear handshake into clk_dac
set_max_delay $::grade_period(clk_dac) -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_dac]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_dac]

# Output FIFO: read pointer, clear acknowledge and the missing-word toggle back
# into clk_core
set_max_delay $::grade_period(clk_dac) -ignore_clock_latency -from [get_clocks clk_dac] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_dac] -to [get_clocks clk_core]

# Register bridge: request toggle, held address and write data, and the reset
# handshake into clk_core
set_max_delay $::grade_period(clk_core) -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]

# Register bridge: acknowledge toggle, held read data and error, and the reset
# handshake back into hclk
set_max_delay $::grade_period(clk_core) -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
