# -----------------------------------------------------------------------------
# grade_120.sdc
# Clock periods and uncertainties of the 120 MHz grade (an LO of 1320 MHz)
# -----------------------------------------------------------------------------

# The only table in which the constraints of the two speed grades differ. The
# mode constraints take every period, uncertainty and period-long bound from
# it. Times are in ns, setup uncertainty at 3% of the period.
array set ::grade_period {
    clk_core  8.333
    clk_dac   5.303
    clk_adc  10.606
    hclk     20.000
    scan_clk 40.000
}
array set ::grade_setup_uncertainty {
    clk_core 0.250
    clk_dac  0.160
    clk_adc  0.319
    hclk     0.600
    scan_clk 1.200
}
array set ::grade_hold_uncertainty {
    clk_core 0.050
    clk_dac  0.050
    clk_adc  0.050
    hclk     0.050
    scan_clk 0.050
}
