table,row,column,value
unit_by_group,u_register_file,clock network,0.00
unit_by_group,u_register_file,registers,0.13
unit_by_group,u_register_file,logic,0.02
unit_by_group,u_register_file,macros,0.00
unit_by_group,u_register_file,physical cells,0.00
unit_by_group,u_register_file,total,0.15
unit_by_group,u_observer_engine,clock network,0.00
unit_by_group,u_observer_engine,registers,6.31
unit_by_group,u_observer_engine,logic,5.00
unit_by_group,u_observer_engine,macros,0.00
unit_by_group,u_observer_engine,physical cells,0.00
unit_by_group,u_observer_engine,total,11.31
unit_by_group,u_output_scheduler,clock network,0.00
unit_by_group,u_output_scheduler,registers,0.77
unit_by_group,u_output_scheduler,logic,0.54
unit_by_group,u_output_scheduler,macros,0.00
unit_by_group,u_output_scheduler,physical cells,0.00
unit_by_group,u_output_scheduler,total,1.31
unit_by_group,u_input_fifo,clock network,0.00
unit_by_group,u_input_fifo,registers,1.22
unit_by_group,u_input_fifo,logic,0.12
unit_by_group,u_input_fifo,macros,0.00
unit_by_group,u_input_fifo,physical cells,0.00
unit_by_group,u_input_fifo,total,1.34
unit_by_group,u_output_fifo,clock network,0.00
unit_by_group,u_output_fifo,registers,0.56
unit_by_group,u_output_fifo,logic,0.12
unit_by_group,u_output_fifo,macros,0.00
unit_by_group,u_output_fifo,physical cells,0.00
unit_by_group,u_output_fifo,total,0.68
unit_by_group,u_update_engine,clock network,0.00
unit_by_group,u_update_engine,registers,0.99
unit_by_group,u_update_engine,logic,0.67
unit_by_group,u_update_engine,macros,0.00
unit_by_group,u_update_engine,physical cells,0.00
unit_by_group,u_update_engine,total,1.66
unit_by_group,u_ff_sequencer,clock network,0.00
unit_by_group,u_ff_sequencer,registers,1.05
unit_by_group,u_ff_sequencer,logic,0.27
unit_by_group,u_ff_sequencer,macros,0.00
unit_by_group,u_ff_sequencer,physical cells,0.00
unit_by_group,u_ff_sequencer,total,1.32
unit_by_group,u_adc_capture,clock network,0.00
unit_by_group,u_adc_capture,registers,0.43
unit_by_group,u_adc_capture,logic,0.08
unit_by_group,u_adc_capture,macros,0.00
unit_by_group,u_adc_capture,physical cells,0.00
unit_by_group,u_adc_capture,total,0.51
unit_by_group,u_ahb_bridge,clock network,0.00
unit_by_group,u_ahb_bridge,registers,0.14
unit_by_group,u_ahb_bridge,logic,0.01
unit_by_group,u_ahb_bridge,macros,0.00
unit_by_group,u_ahb_bridge,physical cells,0.00
unit_by_group,u_ahb_bridge,total,0.15
unit_by_group,u_memory_arbiter,clock network,0.00
unit_by_group,u_memory_arbiter,registers,0.07
unit_by_group,u_memory_arbiter,logic,0.00
unit_by_group,u_memory_arbiter,macros,0.00
unit_by_group,u_memory_arbiter,physical cells,0.00
unit_by_group,u_memory_arbiter,total,0.07
unit_by_group,memory_pair[0].u_table,clock network,0.00
unit_by_group,memory_pair[0].u_table,registers,0.02
unit_by_group,memory_pair[0].u_table,logic,0.07
unit_by_group,memory_pair[0].u_table,macros,0.20
unit_by_group,memory_pair[0].u_table,physical cells,0.00
unit_by_group,memory_pair[0].u_table,total,0.29
unit_by_group,memory_pair[0].u_record,clock network,0.00
unit_by_group,memory_pair[0].u_record,registers,0.02
unit_by_group,memory_pair[0].u_record,logic,0.09
unit_by_group,memory_pair[0].u_record,macros,0.26
unit_by_group,memory_pair[0].u_record,physical cells,0.00
unit_by_group,memory_pair[0].u_record,total,0.37
unit_by_group,memory_pair[1].u_table,clock network,0.00
unit_by_group,memory_pair[1].u_table,registers,0.01
unit_by_group,memory_pair[1].u_table,logic,0.15
unit_by_group,memory_pair[1].u_table,macros,0.20
unit_by_group,memory_pair[1].u_table,physical cells,0.00
unit_by_group,memory_pair[1].u_table,total,0.36
unit_by_group,memory_pair[1].u_record,clock network,0.00
unit_by_group,memory_pair[1].u_record,registers,0.02
unit_by_group,memory_pair[1].u_record,logic,0.04
unit_by_group,memory_pair[1].u_record,macros,0.26
unit_by_group,memory_pair[1].u_record,physical cells,0.00
unit_by_group,memory_pair[1].u_record,total,0.32
unit_by_group,memory_pair[2].u_table,clock network,0.00
unit_by_group,memory_pair[2].u_table,registers,0.01
unit_by_group,memory_pair[2].u_table,logic,0.07
unit_by_group,memory_pair[2].u_table,macros,0.20
unit_by_group,memory_pair[2].u_table,physical cells,0.00
unit_by_group,memory_pair[2].u_table,total,0.28
unit_by_group,memory_pair[2].u_record,clock network,0.00
unit_by_group,memory_pair[2].u_record,registers,0.02
unit_by_group,memory_pair[2].u_record,logic,0.05
unit_by_group,memory_pair[2].u_record,macros,0.26
unit_by_group,memory_pair[2].u_record,physical cells,0.00
unit_by_group,memory_pair[2].u_record,total,0.33
unit_by_group,memory_pair[3].u_table,clock network,0.00
unit_by_group,memory_pair[3].u_table,registers,0.01
unit_by_group,memory_pair[3].u_table,logic,0.08
unit_by_group,memory_pair[3].u_table,macros,0.20
unit_by_group,memory_pair[3].u_table,physical cells,0.00
unit_by_group,memory_pair[3].u_table,total,0.29
unit_by_group,memory_pair[3].u_record,clock network,0.00
unit_by_group,memory_pair[3].u_record,registers,0.03
unit_by_group,memory_pair[3].u_record,logic,0.05
unit_by_group,memory_pair[3].u_record,macros,0.25
unit_by_group,memory_pair[3].u_record,physical cells,0.00
unit_by_group,memory_pair[3].u_record,total,0.33
unit_by_group,OCCs and test muxes,clock network,0.03
unit_by_group,OCCs and test muxes,registers,0.08
unit_by_group,OCCs and test muxes,logic,0.01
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
unit_by_group,spare cells,registers,0.81
unit_by_group,spare cells,logic,0.00
unit_by_group,spare cells,macros,0.00
unit_by_group,spare cells,physical cells,0.00
unit_by_group,spare cells,total,0.81
unit_by_group,clock tree,clock network,13.75
unit_by_group,clock tree,registers,0.00
unit_by_group,clock tree,logic,0.00
unit_by_group,clock tree,macros,0.00
unit_by_group,clock tree,physical cells,0.00
unit_by_group,clock tree,total,13.75
unit_by_group,physical cells,clock network,0.00
unit_by_group,physical cells,registers,0.00
unit_by_group,physical cells,logic,0.00
unit_by_group,physical cells,macros,0.00
unit_by_group,physical cells,physical cells,0.08
unit_by_group,physical cells,total,0.08
unit_by_group,total,clock network,13.78
unit_by_group,total,registers,12.84
unit_by_group,total,logic,7.46
unit_by_group,total,macros,1.83
unit_by_group,total,physical cells,0.08
unit_by_group,total,total,35.99
group_by_component,clock network,cells,4111
group_by_component,clock network,internal,7.30
group_by_component,clock network,switching,6.48
group_by_component,clock network,leakage,0.00
group_by_component,clock network,total,13.78
group_by_component,registers,cells,8773
group_by_component,registers,internal,12.01
group_by_component,registers,switching,0.82
group_by_component,registers,leakage,0.01
group_by_component,registers,total,12.84
group_by_component,logic,cells,62696
group_by_component,logic,internal,2.17
group_by_component,logic,switching,5.28
group_by_component,logic,leakage,0.01
group_by_component,logic,total,7.46
group_by_component,macros,cells,8
group_by_component,macros,internal,1.82
group_by_component,macros,switching,0.01
group_by_component,macros,leakage,0.00
group_by_component,macros,total,1.83
group_by_component,physical cells,cells,136837
group_by_component,physical cells,internal,0.00
group_by_component,physical cells,switching,0.00
group_by_component,physical cells,leakage,0.08
group_by_component,physical cells,total,0.08
group_by_component,total,cells,212425
group_by_component,total,internal,23.30
group_by_component,total,switching,12.59
group_by_component,total,leakage,0.10
group_by_component,total,total,35.99
unit_with_clock,u_register_file,own cells,0.15
unit_with_clock,u_register_file,clock network,1.36
unit_with_clock,u_register_file,total,1.51
unit_with_clock,u_observer_engine,own cells,11.31
unit_with_clock,u_observer_engine,clock network,5.41
unit_with_clock,u_observer_engine,total,16.72
unit_with_clock,u_output_scheduler,own cells,1.31
unit_with_clock,u_output_scheduler,clock network,1.41
unit_with_clock,u_output_scheduler,total,2.72
unit_with_clock,u_input_fifo,own cells,1.34
unit_with_clock,u_input_fifo,clock network,0.84
unit_with_clock,u_input_fifo,total,2.18
unit_with_clock,u_output_fifo,own cells,0.68
unit_with_clock,u_output_fifo,clock network,0.53
unit_with_clock,u_output_fifo,total,1.21
unit_with_clock,u_update_engine,own cells,1.66
unit_with_clock,u_update_engine,clock network,0.65
unit_with_clock,u_update_engine,total,2.31
unit_with_clock,u_ff_sequencer,own cells,1.32
unit_with_clock,u_ff_sequencer,clock network,1.10
unit_with_clock,u_ff_sequencer,total,2.42
unit_with_clock,u_adc_capture,own cells,0.51
unit_with_clock,u_adc_capture,clock network,0.28
unit_with_clock,u_adc_capture,total,0.79
unit_with_clock,u_ahb_bridge,own cells,0.15
unit_with_clock,u_ahb_bridge,clock network,0.17
unit_with_clock,u_ahb_bridge,total,0.32
unit_with_clock,u_memory_arbiter,own cells,0.07
unit_with_clock,u_memory_arbiter,clock network,0.07
unit_with_clock,u_memory_arbiter,total,0.14
unit_with_clock,memory_pair[0].u_table,own cells,0.29
unit_with_clock,memory_pair[0].u_table,clock network,0.10
unit_with_clock,memory_pair[0].u_table,total,0.39
unit_with_clock,memory_pair[0].u_record,own cells,0.37
unit_with_clock,memory_pair[0].u_record,clock network,0.07
unit_with_clock,memory_pair[0].u_record,total,0.44
unit_with_clock,memory_pair[1].u_table,own cells,0.36
unit_with_clock,memory_pair[1].u_table,clock network,0.09
unit_with_clock,memory_pair[1].u_table,total,0.45
unit_with_clock,memory_pair[1].u_record,own cells,0.32
unit_with_clock,memory_pair[1].u_record,clock network,0.07
unit_with_clock,memory_pair[1].u_record,total,0.39
unit_with_clock,memory_pair[2].u_table,own cells,0.28
unit_with_clock,memory_pair[2].u_table,clock network,0.10
unit_with_clock,memory_pair[2].u_table,total,0.38
unit_with_clock,memory_pair[2].u_record,own cells,0.33
unit_with_clock,memory_pair[2].u_record,clock network,0.06
unit_with_clock,memory_pair[2].u_record,total,0.39
unit_with_clock,memory_pair[3].u_table,own cells,0.29
unit_with_clock,memory_pair[3].u_table,clock network,0.09
unit_with_clock,memory_pair[3].u_table,total,0.38
unit_with_clock,memory_pair[3].u_record,own cells,0.33
unit_with_clock,memory_pair[3].u_record,clock network,0.05
unit_with_clock,memory_pair[3].u_record,total,0.38
unit_with_clock,OCCs and test muxes,own cells,0.09
unit_with_clock,OCCs and test muxes,clock network,0.28
unit_with_clock,OCCs and test muxes,total,0.37
unit_with_clock,reset synchronizers,own cells,0.07
unit_with_clock,reset synchronizers,clock network,0.03
unit_with_clock,reset synchronizers,total,0.10
unit_with_clock,top-level glue,own cells,0.09
unit_with_clock,top-level glue,clock network,0.06
unit_with_clock,top-level glue,total,0.15
unit_with_clock,spare cells,own cells,0.81
unit_with_clock,spare cells,clock network,0.96
unit_with_clock,spare cells,total,1.77
unit_with_clock,physical cells,own cells,0.08
unit_with_clock,physical cells,clock network,0.00
unit_with_clock,physical cells,total,0.08
unit_with_clock,total,own cells,22.21
unit_with_clock,total,clock network,13.78
unit_with_clock,total,total,35.99
clock_domain,clk_adc,cells,300
clock_domain,clk_adc,mW,1.08
clock_domain,clk_core,cells,3366
clock_domain,clk_core,mW,10.63
clock_domain,clk_dac,cells,382
clock_domain,clk_dac,mW,1.92
clock_domain,hclk,cells,51
clock_domain,hclk,mW,0.10
clock_domain,scan_clk,cells,12
clock_domain,scan_clk,mW,0.05
clock_domain,total,cells,4111
clock_domain,total,mW,13.78
register_bits,u_register_file,behind a gate,1658
register_bits,u_register_file,enable multiplexer,0
register_bits,u_register_file,always clocked,12
register_bits,u_register_file,total,1670
register_bits,u_register_file,clock at full rate,12
register_bits,u_observer_engine,behind a gate,3455
register_bits,u_observer_engine,enable multiplexer,74
register_bits,u_observer_engine,always clocked,21
register_bits,u_observer_engine,total,3550
register_bits,u_observer_engine,clock at full rate,95
register_bits,u_output_scheduler,behind a gate,592
register_bits,u_output_scheduler,enable multiplexer,23
register_bits,u_output_scheduler,always clocked,2
register_bits,u_output_scheduler,total,617
register_bits,u_output_scheduler,clock at full rate,25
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
register_bits,u_update_engine,behind a gate,346
register_bits,u_update_engine,enable multiplexer,9
register_bits,u_update_engine,always clocked,1
register_bits,u_update_engine,total,356
register_bits,u_update_engine,clock at full rate,10
register_bits,u_ff_sequencer,behind a gate,648
register_bits,u_ff_sequencer,enable multiplexer,12
register_bits,u_ff_sequencer,always clocked,128
register_bits,u_ff_sequencer,total,788
register_bits,u_ff_sequencer,clock at full rate,140
register_bits,u_adc_capture,behind a gate,0
register_bits,u_adc_capture,enable multiplexer,6
register_bits,u_adc_capture,always clocked,77
register_bits,u_adc_capture,total,83
register_bits,u_adc_capture,clock at full rate,83
register_bits,u_ahb_bridge,behind a gate,102
register_bits,u_ahb_bridge,enable multiplexer,13
register_bits,u_ahb_bridge,always clocked,17
register_bits,u_ahb_bridge,total,132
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
register_bits,total,behind a gate,8100
register_bits,total,enable multiplexer,170
register_bits,total,always clocked,352
register_bits,total,total,8622
register_bits,total,clock at full rate,530
register_power,behind a gate,count,8100
register_power,behind a gate,internal,8.41
register_power,behind a gate,switching,0.73
register_power,behind a gate,leakage,0.01
register_power,behind a gate,total,9.15
register_power,behind a gate,µW each,1.13
register_power,enable multiplexer,count,170
register_power,enable multiplexer,internal,0.91
register_power,enable multiplexer,switching,0.03
register_power,enable multiplexer,leakage,0.00
register_power,enable multiplexer,total,0.94
register_power,enable multiplexer,µW each,5.49
register_power,always clocked,count,352
register_power,always clocked,internal,1.88
register_power,always clocked,switching,0.06
register_power,always clocked,leakage,0.00
register_power,always clocked,total,1.94
register_power,always clocked,µW each,5.52
register_power,spare flops,count,151
register_power,spare flops,internal,0.81
register_power,spare flops,switching,0.00
register_power,spare flops,leakage,0.00
register_power,spare flops,total,0.81
register_power,spare flops,µW each,5.38
register_power,total,count,8773
register_power,total,internal,12.01
register_power,total,switching,0.82
register_power,total,leakage,0.01
register_power,total,total,12.84
register_power,total,µW each,
attribution,name,cells,8636
attribution,name,mW,13.89
attribution,clock network,cells,4105
attribution,clock network,mW,13.75
attribution,fanout,cells,59008
attribution,fanout,mW,7.06
attribution,"fanout, split",cells,739
attribution,"fanout, split",mW,0.15
attribution,fanin,cells,1326
attribution,fanin,mW,0.23
attribution,"fanin, split",cells,518
attribution,"fanin, split",mW,0.02
attribution,ports only,cells,1
attribution,ports only,mW,0.00
attribution,spare cell,cells,1255
attribution,spare cell,mW,0.81
attribution,physical cell,cells,136837
attribution,physical cell,mW,0.08
attribution,total,cells,212425
attribution,total,mW,35.99
sram_phases,pulse,cycles,15733
sram_phases,pulse,share,6.75
sram_phases,update,cycles,98319
sram_phases,update,share,42.21
sram_phases,idle,cycles,118891
sram_phases,idle,share,51.04
sram_phases,total,cycles,232943
sram_phases,total,share,100.00
sram_accesses,memory_pair[0].u_table,pulse reads,1539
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
sram_accesses,memory_pair[1].u_table,pulse reads,1539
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
sram_accesses,memory_pair[2].u_table,pulse reads,1539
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
sram_accesses,memory_pair[3].u_table,pulse reads,1539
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
sram_accesses,total,pulse reads,6156
sram_accesses,total,pulse writes,12288
sram_accesses,total,update reads,109248
sram_accesses,total,update writes,12288
sram_accesses,total,idle reads,744
sram_accesses,total,idle writes,4096
