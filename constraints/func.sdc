# -----------------------------------------------------------------------------
# func.sdc
# Functional mode constraints
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk_core -period  8.333 [get_ports clk_core]
create_clock -name clk_dac  -period  5.303 [get_ports clk_dac]
create_clock -name clk_adc  -period 10.606 [get_ports clk_adc]
create_clock -name hclk     -period 20.000 [get_ports hclk]

set_clock_uncertainty -setup 0.250 [get_clocks clk_core]
set_clock_uncertainty -setup 0.160 [get_clocks clk_dac]
set_clock_uncertainty -setup 0.319 [get_clocks clk_adc]
set_clock_uncertainty -setup 0.600 [get_clocks hclk]
set_clock_uncertainty -hold  0.050 [get_clocks {clk_core clk_dac clk_adc hclk}]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Functional mode: every OCC and test clock mux passes its functional clock,
# and the reset synchronizers are in the path
set_case_analysis 0 [get_ports test_mode]

source constraints/common.sdc
source constraints/functional.sdc

# -----------------------------------------------------------------------------
# Test access
# -----------------------------------------------------------------------------

# scan_en, test_domain and scan_in hold still in functional mode. scan_en is
# synchronized inside each OCC, and test_domain only selects the OCC that
# will pulse. The paths from these pins are bounded to half the scan period
# and have no hold check.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {scan_en test_domain* scan_in*}]
set_false_path -hold -from [get_ports {scan_en test_domain* scan_in*}]

# scan_out is read by the tester in shift mode only. The path from the last
# register of each chain is bounded to half the scan period without a hold
# check, and exists once the layout has stitched the chains.
set_max_delay 20.0 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
