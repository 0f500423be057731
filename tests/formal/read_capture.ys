# -----------------------------------------------------------------------------
# read_capture.ys
# Miter of the SRAM read capture of release 2.1 against the current RTL
# -----------------------------------------------------------------------------

# Each side is the whole top with every unit that the change left alone as a
# black box, flattened, and with its black boxes everted: their outputs
# become inputs of the side and their inputs outputs, under the instance's
# name. The miter feeds both sides the same inputs, so the SRAMs and the
# other units give both the same values, and asserts that every output,
# the SRAM and unit inputs among them, is equal on both sides.
read_verilog -sv build/formal/gold/*.v
read_verilog -sv tests/formal/sram_blackbox.v
blackbox adc_capture ahb_bridge async_fifo cic_interpolator clear_handshake clock_gate clock_mux
blackbox complex_multiplier observer_engine observer_state occ output_scheduler register_file
blackbox reset_sync saturate sync_bit test_clock_mux update_engine
hierarchy -top field_regulator
proc
flatten
expose -evert t:RM_IHPSG13_1P_512x64_c2_bm_bist t:adc_capture t:ahb_bridge t:async_fifo t:cic_interpolator t:clear_handshake t:clock_gate t:clock_mux t:complex_multiplier t:observer_engine t:observer_state t:occ t:output_scheduler t:register_file t:reset_sync t:saturate t:sync_bit t:test_clock_mux t:update_engine
rename field_regulator gold
design -stash gold

read_verilog -sv build/formal/gate/*.v
read_verilog -sv tests/formal/sram_blackbox.v
blackbox adc_capture ahb_bridge async_fifo cic_interpolator clear_handshake clock_gate clock_mux
blackbox complex_multiplier observer_engine observer_state occ output_scheduler register_file
blackbox reset_sync saturate sync_bit test_clock_mux update_engine
hierarchy -top field_regulator
proc
flatten
expose -evert t:RM_IHPSG13_1P_512x64_c2_bm_bist t:adc_capture t:ahb_bridge t:async_fifo t:cic_interpolator t:clear_handshake t:clock_gate t:clock_mux t:complex_multiplier t:observer_engine t:observer_state t:occ t:output_scheduler t:register_file t:reset_sync t:saturate t:sync_bit t:test_clock_mux t:update_engine
rename field_regulator gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert -ignore_gold_x gold gate miter
hierarchy -top miter
opt_clean
async2sync

# Both sides start from the state after the core reset, which a simulation of
# two cycles with rst_n low writes as initial values; the registers that no
# clk_core reset reaches start at zero on both sides
sim -clock \in_u_core_occ.clk_out -resetn \in_u_core_reset.rst_n_out -rstlen 2 -n 2 -w
setundef -init -zero
