# -----------------------------------------------------------------------------
# synthesis.sdc
# Functional constraints with the synthesis margin
# -----------------------------------------------------------------------------

source constraints/func.sdc

# -----------------------------------------------------------------------------
# Held-back margin
# -----------------------------------------------------------------------------

# Synthesis spends every spare picosecond on area, so it is given a setup
# uncertainty above the specification's on each functional clock: 26.4% of
# the period on top of the grade's own (2.45 ns of clk_core at 120 MHz,
# 2.18 ns at 135 MHz). The margin covers the scan flops, the clock gates, the
# OCV of the clock trees and the wires that placement adds. These values are
# for synthesis only and never reach the sign-off modes.
set synthesis_margin 0.264
foreach clock {clk_core clk_dac clk_adc hclk} {
    set_clock_uncertainty -setup [expr {$::grade_setup_uncertainty($clock) + $synthesis_margin * $::grade_period($clock)}] [get_clocks $clock]
}

# A path delay limit takes no clock uncertainty, so each crossing bound of
# functional.sdc is tightened here by 26% of the period that bounds it. The
# crossings themselves are explained there.
set crossing_share 0.74
set_max_delay [expr {$crossing_share * $::grade_period(clk_core)}] -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_core]
set_max_delay [expr {$crossing_share * $::grade_period(clk_core)}] -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_adc]
set_max_delay [expr {$crossing_share * $::grade_period(clk_dac)}] -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_dac]
set_max_delay [expr {$crossing_share * $::grade_period(clk_dac)}] -ignore_clock_latency -from [get_clocks clk_dac] -to [get_clocks clk_core]
set_max_delay [expr {$crossing_share * $::grade_period(clk_core)}] -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_max_delay [expr {$crossing_share * $::grade_period(clk_core)}] -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
