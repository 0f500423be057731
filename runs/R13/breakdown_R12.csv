table,row,column,value
unit_by_group,u_register_file,clock network,0.00
unit_by_group,u_register_file,registers,8.53
unit_by_group,u_register_file,logic,0.03
unit_by_group,u_register_file,macros,0.00
unit_by_group,u_register_file,physical cells,0.00
unit_by_group,u_register_file,total,8.56
unit_by_group,u_observer_engine,clock network,0.00
unit_by_group,u_observer_engine,registers,7.51
unit_by_group,u_observer_engine,logic,4.81
unit_by_group,u_observer_engine,macros,0.00
unit_by_group,u_observer_engine,physical cells,0.00
unit_by_group,u_observer_engine,total,12.32
unit_by_group,u_output_scheduler,clock network,0.00
unit_by_group,u_output_scheduler,registers,5.01
unit_by_group,u_output_scheduler,logic,0.71
unit_by_group,u_output_scheduler,macros,0.00
unit_by_group,u_output_scheduler,physical cells,0.00
unit_by_group,u_output_scheduler,total,5.72
unit_by_group,u_input_fifo,clock network,0.00
unit_by_group,u_input_fifo,registers,1.21
unit_by_group,u_input_fifo,logic,0.12
unit_by_group,u_input_fifo,macros,0.00
unit_by_group,u_input_fifo,physical cells,0.00
unit_by_group,u_input_fifo,total,1.33
unit_by_group,u_output_fifo,clock network,0.00
unit_by_group,u_output_fifo,registers,0.56
unit_by_group,u_output_fifo,logic,0.12
unit_by_group,u_output_fifo,macros,0.00
unit_by_group,u_output_fifo,physical cells,0.00
unit_by_group,u_output_fifo,total,0.68
unit_by_group,u_update_engine,clock network,0.00
unit_by_group,u_update_engine,registers,1.05
unit_by_group,u_update_engine,logic,0.64
unit_by_group,u_update_engine,macros,0.00
unit_by_group,u_update_engine,physical cells,0.00
unit_by_group,u_update_engine,total,1.69
unit_by_group,u_ff_sequencer,clock network,0.00
unit_by_group,u_ff_sequencer,registers,1.03
unit_by_group,u_ff_sequencer,logic,0.32
unit_by_group,u_ff_sequencer,macros,0.00
unit_by_group,u_ff_sequencer,physical cells,0.00
unit_by_group,u_ff_sequencer,total,1.35
unit_by_group,u_adc_capture,clock network,0.00
unit_by_group,u_adc_capture,registers,0.45
unit_by_group,u_adc_capture,logic,0.08
unit_by_group,u_adc_capture,macros,0.00
unit_by_group,u_adc_capture,physical cells,0.00
unit_by_group,u_adc_capture,total,0.53
unit_by_group,u_ahb_bridge,clock network,0.00
unit_by_group,u_ahb_bridge,registers,0.13
unit_by_group,u_ahb_bridge,logic,0.01
unit_by_group,u_ahb_bridge,macros,0.00
unit_by_group,u_ahb_bridge,physical cells,0.00
unit_by_group,u_ahb_bridge,total,0.14
unit_by_group,u_memory_arbiter,clock network,0.00
unit_by_group,u_memory_arbiter,registers,0.07
unit_by_group,u_memory_arbiter,logic,0.01
unit_by_group,u_memory_arbiter,macros,0.00
unit_by_group,u_memory_arbiter,physical cells,0.00
unit_by_group,u_memory_arbiter,total,0.08
unit_by_group,memory_pair[0].u_table,clock network,0.00
unit_by_group,memory_pair[0].u_table,registers,0.01
unit_by_group,memory_pair[0].u_table,logic,0.16
unit_by_group,memory_pair[0].u_table,macros,0.27
unit_by_group,memory_pair[0].u_table,physical cells,0.00
unit_by_group,memory_pair[0].u_table,total,0.44
unit_by_group,memory_pair[0].u_record,clock network,0.00
unit_by_group,memory_pair[0].u_record,registers,0.02
unit_by_group,memory_pair[0].u_record,logic,0.06
unit_by_group,memory_pair[0].u_record,macros,0.26
unit_by_group,memory_pair[0].u_record,physical cells,0.00
unit_by_group,memory_pair[0].u_record,total,0.34
unit_by_group,memory_pair[1].u_table,clock network,0.00
unit_by_group,memory_pair[1].u_table,registers,0.01
unit_by_group,memory_pair[1].u_table,logic,0.09
unit_by_group,memory_pair[1].u_table,macros,0.27
unit_by_group,memory_pair[1].u_table,physical cells,0.00
unit_by_group,memory_pair[1].u_table,total,0.37
unit_by_group,memory_pair[1].u_record,clock network,0.00
unit_by_group,memory_pair[1].u_record,registers,0.02
unit_by_group,memory_pair[1].u_record,logic,0.06
unit_by_group,memory_pair[1].u_record,macros,0.26
unit_by_group,memory_pair[1].u_record,physical cells,0.00
unit_by_group,memory_pair[1].u_record,total,0.34
unit_by_group,memory_pair[2].u_table,clock network,0.00
unit_by_group,memory_pair[2].u_table,registers,0.01
unit_by_group,memory_pair[2].u_table,logic,0.07
unit_by_group,memory_pair[2].u_table,macros,0.27
unit_by_group,memory_pair[2].u_table,physical cells,0.00
unit_by_group,memory_pair[2].u_table,total,0.35
unit_by_group,memory_pair[2].u_record,clock network,0.00
unit_by_group,memory_pair[2].u_record,registers,0.02
unit_by_group,memory_pair[2].u_record,logic,0.03
unit_by_group,memory_pair[2].u_record,macros,0.26
unit_by_group,memory_pair[2].u_record,physical cells,0.00
unit_by_group,memory_pair[2].u_record,total,0.31
unit_by_group,memory_pair[3].u_table,clock network,0.00
unit_by_group,memory_pair[3].u_table,registers,0.01
unit_by_group,memory_pair[3].u_table,logic,0.07
unit_by_group,memory_pair[3].u_table,macros,0.27
unit_by_group,memory_pair[3].u_table,physical cells,0.00
unit_by_group,memory_pair[3].u_table,total,0.35
unit_by_group,memory_pair[3].u_record,clock network,0.00
unit_by_group,memory_pair[3].u_record,registers,0.03
unit_by_group,memory_pair[3].u_record,logic,0.03
unit_by_group,memory_pair[3].u_record,macros,0.25
unit_by_group,memory_pair[3].u_record,physical cells,0.00
unit_by_group,memory_pair[3].u_record,total,0.31
unit_by_group,OCCs and test muxes,clock network,0.04
unit_by_group,OCCs and test muxes,registers,0.08
unit_by_group,OCCs and test muxes,logic,0.00
unit_by_group,OCCs and test muxes,macros,0.00
unit_by_group,OCCs and test muxes,physical cells,0.00
unit_by_group,OCCs and test muxes,total,0.12
unit_by_group,reset synchronizers,clock network,0.00
unit_by_group,reset synchronizers,registers,0.05
unit_by_group,reset synchronizers,logic,0.02
unit_by_group,reset synchronizers,macros,0.00
unit_by_group,reset synchronizers,physical cells,0.00
unit_by_group,reset synchronizers,total,0.07
unit_by_group,top-level glue,clock network,0.00
unit_by_group,top-level glue,registers,0.09
unit_by_group,top-level glue,logic,0.00
unit_by_group,top-level glue,macros,0.00
unit_by_group,top-level glue,physical cells,0.00
unit_by_group,top-level glue,total,0.09
unit_by_group,spare cells,clock network,0.00
unit_by_group,spare cells,registers,0.84
unit_by_group,spare cells,logic,0.00
unit_by_group,spare cells,macros,0.00
unit_by_group,spare cells,physical cells,0.00
unit_by_group,spare cells,total,0.84
unit_by_group,clock tree,clock network,15.68
unit_by_group,clock tree,registers,0.00
unit_by_group,clock tree,logic,0.00
unit_by_group,clock tree,macros,0.00
unit_by_group,clock tree,physical cells,0.00
unit_by_group,clock tree,total,15.68
unit_by_group,physical cells,clock network,0.00
unit_by_group,physical cells,registers,0.00
unit_by_group,physical cells,logic,0.00
unit_by_group,physical cells,macros,0.00
unit_by_group,physical cells,physical cells,0.08
unit_by_group,physical cells,total,0.08
unit_by_group,total,clock network,15.72
unit_by_group,total,registers,26.74
unit_by_group,total,logic,7.44
unit_by_group,total,macros,2.11
unit_by_group,total,physical cells,0.08
unit_by_group,total,total,52.09
group_by_component,clock network,cells,3038
group_by_component,clock network,internal,7.43
group_by_component,clock network,switching,8.29
group_by_component,clock network,leakage,0.00
group_by_component,clock network,total,15.72
group_by_component,registers,cells,8754
group_by_component,registers,internal,25.81
group_by_component,registers,switching,0.92
group_by_component,registers,leakage,0.01
group_by_component,registers,total,26.74
group_by_component,logic,cells,65949
group_by_component,logic,internal,2.02
group_by_component,logic,switching,5.41
group_by_component,logic,leakage,0.01
group_by_component,logic,total,7.44
group_by_component,macros,cells,8
group_by_component,macros,internal,2.10
group_by_component,macros,switching,0.01
group_by_component,macros,leakage,0.00
group_by_component,macros,total,2.11
group_by_component,physical cells,cells,138329
group_by_component,physical cells,internal,0.00
group_by_component,physical cells,switching,0.00
group_by_component,physical cells,leakage,0.08
group_by_component,physical cells,total,0.08
group_by_component,total,cells,216078
group_by_component,total,internal,37.36
group_by_component,total,switching,14.63
group_by_component,total,leakage,0.10
group_by_component,total,total,52.09
unit_with_clock,u_register_file,own cells,8.56
unit_with_clock,u_register_file,clock network,3.32
unit_with_clock,u_register_file,total,11.88
unit_with_clock,u_observer_engine,own cells,12.32
unit_with_clock,u_observer_engine,clock network,5.11
unit_with_clock,u_observer_engine,total,17.43
unit_with_clock,u_output_scheduler,own cells,5.72
unit_with_clock,u_output_scheduler,clock network,2.15
unit_with_clock,u_output_scheduler,total,7.87
unit_with_clock,u_input_fifo,own cells,1.33
unit_with_clock,u_input_fifo,clock network,0.70
unit_with_clock,u_input_fifo,total,2.03
unit_with_clock,u_output_fifo,own cells,0.68
unit_with_clock,u_output_fifo,clock network,0.47
unit_with_clock,u_output_fifo,total,1.15
unit_with_clock,u_update_engine,own cells,1.69
unit_with_clock,u_update_engine,clock network,0.62
unit_with_clock,u_update_engine,total,2.31
unit_with_clock,u_ff_sequencer,own cells,1.35
unit_with_clock,u_ff_sequencer,clock network,1.02
unit_with_clock,u_ff_sequencer,total,2.37
unit_with_clock,u_adc_capture,own cells,0.53
unit_with_clock,u_adc_capture,clock network,0.22
unit_with_clock,u_adc_capture,total,0.75
unit_with_clock,u_ahb_bridge,own cells,0.14
unit_with_clock,u_ahb_bridge,clock network,0.15
unit_with_clock,u_ahb_bridge,total,0.29
unit_with_clock,u_memory_arbiter,own cells,0.08
unit_with_clock,u_memory_arbiter,clock network,0.06
unit_with_clock,u_memory_arbiter,total,0.14
unit_with_clock,memory_pair[0].u_table,own cells,0.44
unit_with_clock,memory_pair[0].u_table,clock network,0.12
unit_with_clock,memory_pair[0].u_table,total,0.56
unit_with_clock,memory_pair[0].u_record,own cells,0.34
unit_with_clock,memory_pair[0].u_record,clock network,0.08
unit_with_clock,memory_pair[0].u_record,total,0.42
unit_with_clock,memory_pair[1].u_table,own cells,0.37
unit_with_clock,memory_pair[1].u_table,clock network,0.11
unit_with_clock,memory_pair[1].u_table,total,0.48
unit_with_clock,memory_pair[1].u_record,own cells,0.34
unit_with_clock,memory_pair[1].u_record,clock network,0.05
unit_with_clock,memory_pair[1].u_record,total,0.39
unit_with_clock,memory_pair[2].u_table,own cells,0.35
unit_with_clock,memory_pair[2].u_table,clock network,0.12
unit_with_clock,memory_pair[2].u_table,total,0.47
unit_with_clock,memory_pair[2].u_record,own cells,0.31
unit_with_clock,memory_pair[2].u_record,clock network,0.08
unit_with_clock,memory_pair[2].u_record,total,0.39
unit_with_clock,memory_pair[3].u_table,own cells,0.35
unit_with_clock,memory_pair[3].u_table,clock network,0.12
unit_with_clock,memory_pair[3].u_table,total,0.47
unit_with_clock,memory_pair[3].u_record,own cells,0.31
unit_with_clock,memory_pair[3].u_record,clock network,0.06
unit_with_clock,memory_pair[3].u_record,total,0.37
unit_with_clock,OCCs and test muxes,own cells,0.08
unit_with_clock,OCCs and test muxes,clock network,0.32
unit_with_clock,OCCs and test muxes,total,0.40
unit_with_clock,reset synchronizers,own cells,0.07
unit_with_clock,reset synchronizers,clock network,0.02
unit_with_clock,reset synchronizers,total,0.09
unit_with_clock,top-level glue,own cells,0.09
unit_with_clock,top-level glue,clock network,0.04
unit_with_clock,top-level glue,total,0.13
unit_with_clock,spare cells,own cells,0.84
unit_with_clock,spare cells,clock network,0.78
unit_with_clock,spare cells,total,1.62
unit_with_clock,physical cells,own cells,0.08
unit_with_clock,physical cells,clock network,0.00
unit_with_clock,physical cells,total,0.08
unit_with_clock,total,own cells,36.37
unit_with_clock,total,clock network,15.72
unit_with_clock,total,total,52.09
clock_domain,clk_adc,cells,284
clock_domain,clk_adc,mW,0.90
clock_domain,clk_core,cells,2559
clock_domain,clk_core,mW,12.03
clock_domain,clk_dac,cells,121
clock_domain,clk_dac,mW,2.58
clock_domain,hclk,cells,64
clock_domain,hclk,mW,0.17
clock_domain,scan_clk,cells,10
clock_domain,scan_clk,mW,0.04
clock_domain,total,cells,3038
clock_domain,total,mW,15.72
register_bits,u_register_file,behind a gate,16
register_bits,u_register_file,enable multiplexer,1642
register_bits,u_register_file,always clocked,12
register_bits,u_register_file,total,1670
register_bits,u_register_file,clock at full rate,1654
register_bits,u_observer_engine,behind a gate,2531
register_bits,u_observer_engine,enable multiplexer,362
register_bits,u_observer_engine,always clocked,657
register_bits,u_observer_engine,total,3550
register_bits,u_observer_engine,clock at full rate,1019
register_bits,u_output_scheduler,behind a gate,0
register_bits,u_output_scheduler,enable multiplexer,295
register_bits,u_output_scheduler,always clocked,322
register_bits,u_output_scheduler,total,617
register_bits,u_output_scheduler,clock at full rate,617
register_bits,u_input_fifo,behind a gate,616
register_bits,u_input_fifo,enable multiplexer,10
register_bits,u_input_fifo,always clocked,30
register_bits,u_input_fifo,total,656
register_bits,u_input_fifo,clock at full rate,48
register_bits,u_output_fifo,behind a gate,296
register_bits,u_output_fifo,enable multiplexer,10
register_bits,u_output_fifo,always clocked,30
register_bits,u_output_fifo,total,336
register_bits,u_output_fifo,clock at full rate,40
register_bits,u_update_engine,behind a gate,323
register_bits,u_update_engine,enable multiplexer,9
register_bits,u_update_engine,always clocked,24
register_bits,u_update_engine,total,356
register_bits,u_update_engine,clock at full rate,33
register_bits,u_ff_sequencer,behind a gate,639
register_bits,u_ff_sequencer,enable multiplexer,11
register_bits,u_ff_sequencer,always clocked,128
register_bits,u_ff_sequencer,total,778
register_bits,u_ff_sequencer,clock at full rate,139
register_bits,u_adc_capture,behind a gate,0
register_bits,u_adc_capture,enable multiplexer,6
register_bits,u_adc_capture,always clocked,77
register_bits,u_adc_capture,total,83
register_bits,u_adc_capture,clock at full rate,83
register_bits,u_ahb_bridge,behind a gate,85
register_bits,u_ahb_bridge,enable multiplexer,13
register_bits,u_ahb_bridge,always clocked,17
register_bits,u_ahb_bridge,total,115
register_bits,u_ahb_bridge,clock at full rate,30
register_bits,u_memory_arbiter,behind a gate,3
register_bits,u_memory_arbiter,enable multiplexer,11
register_bits,u_memory_arbiter,always clocked,4
register_bits,u_memory_arbiter,total,18
register_bits,u_memory_arbiter,clock at full rate,15
register_bits,memory_pair[0].u_table,behind a gate,64
register_bits,memory_pair[0].u_table,enable multiplexer,0
register_bits,memory_pair[0].u_table,always clocked,0
register_bits,memory_pair[0].u_table,total,64
register_bits,memory_pair[0].u_table,clock at full rate,0
register_bits,memory_pair[0].u_record,behind a gate,32
register_bits,memory_pair[0].u_record,enable multiplexer,0
register_bits,memory_pair[0].u_record,always clocked,0
register_bits,memory_pair[0].u_record,total,32
register_bits,memory_pair[0].u_record,clock at full rate,0
register_bits,memory_pair[1].u_table,behind a gate,64
register_bits,memory_pair[1].u_table,enable multiplexer,0
register_bits,memory_pair[1].u_table,always clocked,0
register_bits,memory_pair[1].u_table,total,64
register_bits,memory_pair[1].u_table,clock at full rate,0
register_bits,memory_pair[1].u_record,behind a gate,32
register_bits,memory_pair[1].u_record,enable multiplexer,0
register_bits,memory_pair[1].u_record,always clocked,0
register_bits,memory_pair[1].u_record,total,32
register_bits,memory_pair[1].u_record,clock at full rate,0
register_bits,memory_pair[2].u_table,behind a gate,64
register_bits,memory_pair[2].u_table,enable multiplexer,0
register_bits,memory_pair[2].u_table,always clocked,0
register_bits,memory_pair[2].u_table,total,64
register_bits,memory_pair[2].u_table,clock at full rate,0
register_bits,memory_pair[2].u_record,behind a gate,32
register_bits,memory_pair[2].u_record,enable multiplexer,0
register_bits,memory_pair[2].u_record,always clocked,0
register_bits,memory_pair[2].u_record,total,32
register_bits,memory_pair[2].u_record,clock at full rate,0
register_bits,memory_pair[3].u_table,behind a gate,64
register_bits,memory_pair[3].u_table,enable multiplexer,0
register_bits,memory_pair[3].u_table,always clocked,0
register_bits,memory_pair[3].u_table,total,64
register_bits,memory_pair[3].u_table,clock at full rate,0
register_bits,memory_pair[3].u_record,behind a gate,32
register_bits,memory_pair[3].u_record,enable multiplexer,0
register_bits,memory_pair[3].u_record,always clocked,0
register_bits,memory_pair[3].u_record,total,32
register_bits,memory_pair[3].u_record,clock at full rate,0
register_bits,OCCs and test muxes,behind a gate,0
register_bits,OCCs and test muxes,enable multiplexer,0
register_bits,OCCs and test muxes,always clocked,10
register_bits,OCCs and test muxes,total,10
register_bits,OCCs and test muxes,clock at full rate,10
register_bits,reset synchronizers,behind a gate,0
register_bits,reset synchronizers,enable multiplexer,0
register_bits,reset synchronizers,always clocked,6
register_bits,reset synchronizers,total,6
register_bits,reset synchronizers,clock at full rate,6
register_bits,top-level glue,behind a gate,0
register_bits,top-level glue,enable multiplexer,2
register_bits,top-level glue,always clocked,14
register_bits,top-level glue,total,16
register_bits,top-level glue,clock at full rate,16
register_bits,total,behind a gate,4893
register_bits,total,enable multiplexer,2371
register_bits,total,always clocked,1331
register_bits,total,total,8595
register_bits,total,clock at full rate,3710
register_power,behind a gate,count,4893
register_power,behind a gate,internal,3.82
register_power,behind a gate,switching,0.15
register_power,behind a gate,leakage,0.01
register_power,behind a gate,total,3.98
register_power,behind a gate,µW each,0.81
register_power,enable multiplexer,count,2371
register_power,enable multiplexer,internal,12.78
register_power,enable multiplexer,switching,0.05
register_power,enable multiplexer,leakage,0.00
register_power,enable multiplexer,total,12.83
register_power,enable multiplexer,µW each,5.41
register_power,always clocked,count,1331
register_power,always clocked,internal,8.38
register_power,always clocked,switching,0.72
register_power,always clocked,leakage,0.00
register_power,always clocked,total,9.10
register_power,always clocked,µW each,6.84
register_power,spare flops,count,159
register_power,spare flops,internal,0.83
register_power,spare flops,switching,0.00
register_power,spare flops,leakage,0.00
register_power,spare flops,total,0.83
register_power,spare flops,µW each,5.25
register_power,total,count,8754
register_power,total,internal,25.81
register_power,total,switching,0.92
register_power,total,leakage,0.01
register_power,total,total,26.74
register_power,total,µW each,
attribution,name,cells,8609
attribution,name,mW,28.05
attribution,clock network,cells,3032
attribution,clock network,mW,15.68
attribution,fanout,cells,62535
attribution,fanout,mW,7.01
attribution,"fanout, split",cells,812
attribution,"fanout, split",mW,0.20
attribution,fanin,cells,984
attribution,fanin,mW,0.21
attribution,"fanin, split",cells,513
attribution,"fanin, split",mW,0.02
attribution,ports only,cells,1
attribution,ports only,mW,0.00
attribution,spare cell,cells,1263
attribution,spare cell,mW,0.84
attribution,physical cell,cells,138329
attribution,physical cell,mW,0.08
attribution,total,cells,216078
attribution,total,mW,52.09
sram_phases,pulse,cycles,15733
sram_phases,pulse,share,6.75
sram_phases,update,cycles,98319
sram_phases,update,share,42.21
sram_phases,idle,cycles,118891
sram_phases,idle,share,51.04
sram_phases,total,cycles,232943
sram_phases,total,share,100.00
sram_accesses,memory_pair[0].u_table,pulse reads,15700
sram_accesses,memory_pair[0].u_table,pulse writes,0
sram_accesses,memory_pair[0].u_table,update reads,3072
sram_accesses,memory_pair[0].u_table,update writes,3072
sram_accesses,memory_pair[0].u_table,idle reads,90
sram_accesses,memory_pair[0].u_table,idle writes,1024
sram_accesses,memory_pair[0].u_record,pulse reads,0
sram_accesses,memory_pair[0].u_record,pulse writes,3072
sram_accesses,memory_pair[0].u_record,update reads,24240
sram_accesses,memory_pair[0].u_record,update writes,0
sram_accesses,memory_pair[0].u_record,idle reads,96
sram_accesses,memory_pair[0].u_record,idle writes,0
sram_accesses,memory_pair[1].u_table,pulse reads,15700
sram_accesses,memory_pair[1].u_table,pulse writes,0
sram_accesses,memory_pair[1].u_table,update reads,3072
sram_accesses,memory_pair[1].u_table,update writes,3072
sram_accesses,memory_pair[1].u_table,idle reads,90
sram_accesses,memory_pair[1].u_table,idle writes,1024
sram_accesses,memory_pair[1].u_record,pulse reads,0
sram_accesses,memory_pair[1].u_record,pulse writes,3072
sram_accesses,memory_pair[1].u_record,update reads,24240
sram_accesses,memory_pair[1].u_record,update writes,0
sram_accesses,memory_pair[1].u_record,idle reads,96
sram_accesses,memory_pair[1].u_record,idle writes,0
sram_accesses,memory_pair[2].u_table,pulse reads,15700
sram_accesses,memory_pair[2].u_table,pulse writes,0
sram_accesses,memory_pair[2].u_table,update reads,3072
sram_accesses,memory_pair[2].u_table,update writes,3072
sram_accesses,memory_pair[2].u_table,idle reads,90
sram_accesses,memory_pair[2].u_table,idle writes,1024
sram_accesses,memory_pair[2].u_record,pulse reads,0
sram_accesses,memory_pair[2].u_record,pulse writes,3072
sram_accesses,memory_pair[2].u_record,update reads,24240
sram_accesses,memory_pair[2].u_record,update writes,0
sram_accesses,memory_pair[2].u_record,idle reads,96
sram_accesses,memory_pair[2].u_record,idle writes,0
sram_accesses,memory_pair[3].u_table,pulse reads,15700
sram_accesses,memory_pair[3].u_table,pulse writes,0
sram_accesses,memory_pair[3].u_table,update reads,3072
sram_accesses,memory_pair[3].u_table,update writes,3072
sram_accesses,memory_pair[3].u_table,idle reads,90
sram_accesses,memory_pair[3].u_table,idle writes,1024
sram_accesses,memory_pair[3].u_record,pulse reads,0
sram_accesses,memory_pair[3].u_record,pulse writes,3072
sram_accesses,memory_pair[3].u_record,update reads,24240
sram_accesses,memory_pair[3].u_record,update writes,0
sram_accesses,memory_pair[3].u_record,idle reads,96
sram_accesses,memory_pair[3].u_record,idle writes,0
sram_accesses,total,pulse reads,62800
sram_accesses,total,pulse writes,12288
sram_accesses,total,update reads,109248
sram_accesses,total,update writes,12288
sram_accesses,total,idle reads,744
sram_accesses,total,idle writes,4096
