# ------------------------------------------------------------------------------
# field_regulator_135.limits.toml
# Specification limits of the 135 MHz speed grade
# ------------------------------------------------------------------------------

kind = "block"
kit = "ihp-sg13g2"
cells = 68000                      # twice the 34,000-cell estimate, a ceiling

[limits]
ir_drop_pct = 2.5                  # static drop per rail

[routing]
top_layer = "Metal5"               # signal and clock routing
top_supply_layer = "TopMetal1"     # grid; TopMetal2 belongs to the chip top

# ------------------------------------------------------------------------------
# Clocks of an LO at 1485 MHz: longest period, uncertainty [hold, setup] with
# setup at 3% of the period
# ------------------------------------------------------------------------------

[[timing.clock]]
name = ["clk_core*"]
modes = ["func", "capture"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.223]

[[timing.clock]]
name = ["clk_dac*"]
modes = ["func", "capture"]
period_ns = 4.713
uncertainty_ns = [0.05, 0.142]

[[timing.clock]]
name = ["clk_adc*"]
modes = ["func"]
period_ns = 9.427
uncertainty_ns = [0.05, 0.283]

[[timing.clock]]
name = ["hclk*"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["scan_clk*"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# ------------------------------------------------------------------------------
# Port budgets from the mean clock arrival at the registers
# ------------------------------------------------------------------------------

[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = ["dac_*"]
modes = ["func", "capture"]
output_ns = [0.0, 2.4]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["trig_*"]
modes = ["func", "capture"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = ["irq"]
modes = ["func", "capture"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["clk_core", "clk_dac", "clk_adc", "hclk", "scan_clk"]
driver = "sg13g2_buf_8"

# Test access, and every port in the test modes, at half the period

[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 15.0

# ------------------------------------------------------------------------------
# Throughput and loop delay from the workload run
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_update_cycles"
max = 36000

[[goal]]
figure = "bench_latency_ns"
max = 280

# ------------------------------------------------------------------------------
# Outline at RTL freeze: 1.6:1 at 54% starting utilization, 2,559.8 um by 1,598.9 um
# ------------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max = 4100000
