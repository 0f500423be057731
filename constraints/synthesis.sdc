# -----------------------------------------------------------------------------
# synthesis.sdc
# Functional constraints with the synthesis margin
# -----------------------------------------------------------------------------

source constraints/func.sdc

# -----------------------------------------------------------------------------
# Held-back margin
# -----------------------------------------------------------------------------

# Synthesis spends every spare picosecond on area, so it is given a setup
# uncertainty above the specification's on each functional clock. The margin
# is 26% of the period (2.2 ns of clk_core) and covers the scan flops, the
# clock gates, the OCV of the clock trees and the wires that placement adds.
# These values are for synthesis only and never reach the sign-off modes.
set_clock_uncertainty -setup 2.450 [get_clocks clk_core]
set_clock_uncertainty -setup 1.560 [get_clocks clk_dac]
set_clock_uncertainty -setup 3.119 [get_clocks clk_adc]
set_clock_uncertainty -setup 5.880 [get_clocks hclk]

# A path delay limit takes no clock uncertainty, so each crossing bound of
# functional.sdc is tightened here by the same share of its period. The
# crossings themselves are explained there.
set_max_delay 6.166 -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_core]
set_max_delay 6.166 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_adc]
set_max_delay 3.924 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_dac]
set_max_delay 3.924 -ignore_clock_latency -from [get_clocks clk_dac] -to [get_clocks clk_core]
set_max_delay 6.166 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_max_delay 6.166 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
