# -----------------------------------------------------------------------------
# func.sdc
# Functional mode constraints
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

source constraints/grade.sdc

create_clock -name clk_core -period $::grade_period(clk_core) [get_ports clk_core]
create_clock -name clk_dac  -period $::grade_period(clk_dac) [get_ports clk_dac]
create_clock -name clk_adc  -period $::grade_period(clk_adc) [get_ports clk_adc]
create_clock -name hclk     -period $::grade_period(hclk) [get_ports hclk]
set_clock_uncertainty -setup $::grade_setup_uncertainty(clk_core) [get_clocks clk_core]
set_clock_uncertainty -setup $::grade_setup_uncertainty(clk_dac) [get_clocks clk_dac]
set_clock_uncertainty -setup $::grade_setup_uncertainty(clk_adc) [get_clocks clk_adc]
set_clock_uncertainty -setup $::grade_setup_uncertainty(hclk) [get_clocks hclk]
set_clock_uncertainty -hold  $::grade_hold_uncertainty(clk_core) [get_clocks clk_core]
set_clock_uncertainty -hold  $::grade_hold_uncertainty(clk_dac) [get_clocks clk_dac]
set_clock_uncertainty -hold  $::grade_hold_uncertainty(clk_adc) [get_clocks clk_adc]
set_clock_uncertainty -hold  $::grade_hold_uncertainty(hclk) [get_clocks hclk]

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
