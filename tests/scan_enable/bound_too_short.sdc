# -----------------------------------------------------------------------------
# bound_too_short.sdc
# Deliberate test bug, a scan enable bound below the tree's delay
# -----------------------------------------------------------------------------

source constraints/capture_scan_enable.sdc

# The clk_dac bound is cut to 2 ns, under the insertion delay of the scan
# enable tree, so the check must fail in that domain alone
set ::scan_enable_bound(clk_dac) 2.000
set_max_delay $::scan_enable_bound(clk_dac) -ignore_clock_latency \
    -fall_from [get_ports scan_en] -through [get_pins scan_enable_gate/X] -to [get_clocks clk_dac]
