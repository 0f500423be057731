# -----------------------------------------------------------------------------
# margin_too_small.sdc
# Deliberate test bug, a clock latency margin that no layout meets
# -----------------------------------------------------------------------------

source constraints/capture_scan_enable.sdc

# A margin of -20 ns asks every domain's clock latency allowance to be 20 ns
# or more, far above any insertion delay of the block, so the check must
# refuse the allowance in clk_core and clk_dac. The bounds are left as the
# constraints set them.
set ::scan_enable_latency_margin -20.0
