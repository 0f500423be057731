# -----------------------------------------------------------------------------
# capture_scan_enable.sdc
# Capture with scan_en free, for the scan enable tree
# -----------------------------------------------------------------------------

# The capture constraints as they stand, with scan_en released so that its
# fall reaches the scan enable pins. The routed layout only: the bounds go
# through the root gate that the layout adds to the scan enable tree.
source constraints/capture.sdc

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

unset_case_analysis [get_ports scan_en]

# The OCC muxes are held at their capture select in place of scan_en, so that
# the clk_core and clk_dac flops keep their gated functional clock and do not
# also take scan_clk
set_case_analysis 0 [get_pins {u_core_occ.u_mux.u_cell/S u_dac_occ.u_mux.u_cell/S}]

# -----------------------------------------------------------------------------
# Scan enable tree (clk_core, clk_dac)
# -----------------------------------------------------------------------------

# The fall of scan_en must reach every scan flop SCE pin and clock gate test
# enable of the domain before the OCC's launch pulse. The first edge that
# samples scan_en low loads the first synchronizer stage, the second edge the
# second stage, the third opens the pulse window, and the gate passes the
# fourth as the launch. That leaves three functional periods from the first
# sampling edge, less the pin's setup, which the timer takes off. The bound
# counts from the port and ignores clock latency. That holds while the wire
# to the first synchronizer flop and the gated clock's arrival at the scan
# enable pins outweigh that flop's own clock arrival, less a margin that the
# bound gives up; the check weighs this on the layout. With no margin, R19c's
# synchronizer clock came 0.009 ns too late in clk_core.
set scan_enable_cycles 3
set scan_enable_root   [get_pins scan_enable_gate/X]
set ::scan_enable_latency_margin 0.5

foreach clock {clk_core clk_dac} {
    set ::scan_enable_bound($clock) \
        [expr {$scan_enable_cycles * $::grade_period($clock) - $::scan_enable_latency_margin}]
    set_max_delay $::scan_enable_bound($clock) -ignore_clock_latency \
        -fall_from [get_ports scan_en] -through $scan_enable_root -to [get_clocks $clock]
}

# -----------------------------------------------------------------------------
# Scan enable tree (scan_clk)
# -----------------------------------------------------------------------------

# The clk_adc and hclk flops capture on the tester's scan_clk pulses, with no
# OCC between. scan_en is then a tester input like scan_in and gets the same
# half scan period up to the capturing edge, which is tighter than three
# scan_clk periods.
set ::scan_enable_bound(scan_clk) [expr {$::grade_period(scan_clk) / 2}]
set_max_delay $::scan_enable_bound(scan_clk) -ignore_clock_latency \
    -fall_from [get_ports scan_en] -through $scan_enable_root -to [get_clocks scan_clk]

# The fall is bounded against the launch only, so it has no hold check here
set_false_path -hold -from [get_ports scan_en] -through $scan_enable_root
