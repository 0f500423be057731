# -----------------------------------------------------------------------------
# grade_135.sdc
# Clock periods and uncertainties of the 135 MHz grade (an LO of 1485 MHz)
# -----------------------------------------------------------------------------

# The only table in which the constraints of the two speed grades differ. The
# mode constraints take every period, uncertainty and period-long bound from
# it. Times are in ns, setup uncertainty at 3% of the period. hclk and
# scan_clk do not come from the LO and keep their rates.
array set ::grade_period {
    clk_core  7.407
    clk_dac   4.713
    clk_adc   9.427
    hclk     20.000
    scan_clk 40.000
}
array set ::grade_setup_uncertainty {
    clk_core 0.223
    clk_dac  0.142
    clk_adc  0.283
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
