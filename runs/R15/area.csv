# Written by scripts/area_breakdown.py from 6_final.def, 6_final.v, field_regulator.v
table,row,column,value
outline,die,µm²,4093031
outline,die,of the core,101.56
outline,core,µm²,4029998
outline,core,of the core,100.00
outline,SRAM macros,µm²,1200819
outline,SRAM macros,of the core,29.80
outline,core outside the macros,µm²,2829179
outline,core outside the macros,of the core,70.20
outline,"synthesized cells (60,468)",µm²,948374
outline,"synthesized cells (60,468)",of the core,23.53
outline,synthesized cells and macros,µm²,2149193
outline,synthesized cells and macros,of the core,53.33
outline,placed cells,µm²,1211520
outline,placed cells,of the core,30.06
outline,placed cells and macros,µm²,2412339
outline,placed cells and macros,of the core,59.86
outline,decoupling cells,µm²,1322611
outline,decoupling cells,of the core,32.82
outline,fill cells,µm²,74191
outline,fill cells,of the core,1.84
outline,every instance,µm²,3809141
outline,every instance,of the core,94.52
group,registers,cells,8622
group,registers,µm²,548295
group,registers,of placed,45.26
group,registers,of the core,13.61
group,clock gates,cells,1095
group,clock gates,µm²,33768
group,clock gates,of placed,2.79
group,clock gates,of the core,0.84
group,adders and multipliers,cells,23309
group,adders and multipliers,µm²,229190
group,adders and multipliers,of placed,18.92
group,adders and multipliers,of the core,5.69
group,multiplexers,cells,11375
group,multiplexers,µm²,118665
group,multiplexers,of placed,9.79
group,multiplexers,of the core,2.94
group,other logic,cells,14734
group,other logic,µm²,127630
group,other logic,of placed,10.53
group,other logic,of the core,3.17
group,repair buffers,cells,11072
group,repair buffers,µm²,86801
group,repair buffers,of placed,7.16
group,repair buffers,of the core,2.15
group,scan buffers,cells,1102
group,scan buffers,µm²,8125
group,scan buffers,of placed,0.67
group,scan buffers,of the core,0.20
group,clock tree,cells,3016
group,clock tree,µm²,40492
group,clock tree,of placed,3.34
group,clock tree,of the core,1.00
group,spare cells,cells,1255
group,spare cells,µm²,18478
group,spare cells,of placed,1.53
group,spare cells,of the core,0.46
group,antenna diodes,cells,14
group,antenna diodes,µm²,76
group,antenna diodes,of placed,0.01
group,antenna diodes,of the core,0.00
group,SRAM macros,cells,8
group,SRAM macros,µm²,1200819
group,SRAM macros,of placed,
group,SRAM macros,of the core,29.80
group,decoupling cells,cells,108834
group,decoupling cells,µm²,1322611
group,decoupling cells,of placed,
group,decoupling cells,of the core,32.82
group,fill cells,cells,27989
group,fill cells,µm²,74191
group,fill cells,of placed,
group,fill cells,of the core,1.84
group,placed cells,cells,75594
group,placed cells,µm²,1211520
group,placed cells,of placed,100.00
group,placed cells,of the core,30.06
group,total,cells,212425
group,total,µm²,3809141
group,total,of placed,
group,total,of the core,94.52
repair,setup,cells,7266
repair,setup,µm²,54741
repair,fanout,cells,2800
repair,fanout,µm²,21760
repair,slew and load,cells,306
repair,slew and load,µm²,3848
repair,hold,cells,238
repair,hold,µm²,3039
repair,ports,cells,462
repair,ports,µm²,3413
repair,total,cells,11072
repair,total,µm²,86801
unit,u_register_file,bits,1670
unit,u_register_file,registers,106146
unit,u_register_file,gates,7033
unit,u_register_file,adders,357
unit,u_register_file,muxes,12276
unit,u_register_file,logic,7508
unit,u_register_file,repair,9831
unit,u_register_file,scan,1729
unit,u_register_file,other,0
unit,u_register_file,placed,144880
unit,u_register_file,macros,
unit,u_observer_engine,bits,3550
unit,u_observer_engine,registers,225720
unit,u_observer_engine,gates,13757
unit,u_observer_engine,adders,114968
unit,u_observer_engine,muxes,71077
unit,u_observer_engine,logic,42869
unit,u_observer_engine,repair,30139
unit,u_observer_engine,scan,3357
unit,u_observer_engine,other,0
unit,u_observer_engine,placed,501887
unit,u_observer_engine,macros,
unit,u_output_scheduler,bits,617
unit,u_output_scheduler,registers,39420
unit,u_output_scheduler,gates,2961
unit,u_output_scheduler,adders,35871
unit,u_output_scheduler,muxes,4678
unit,u_output_scheduler,logic,30625
unit,u_output_scheduler,repair,5323
unit,u_output_scheduler,scan,582
unit,u_output_scheduler,other,0
unit,u_output_scheduler,placed,119460
unit,u_output_scheduler,macros,
unit,u_input_fifo,bits,656
unit,u_input_fifo,registers,41664
unit,u_input_fifo,gates,2498
unit,u_input_fifo,adders,122
unit,u_input_fifo,muxes,65
unit,u_input_fifo,logic,1060
unit,u_input_fifo,repair,1720
unit,u_input_fifo,scan,601
unit,u_input_fifo,other,0
unit,u_input_fifo,placed,47730
unit,u_input_fifo,macros,
unit,u_output_fifo,bits,336
unit,u_output_fifo,registers,21419
unit,u_output_fifo,gates,1265
unit,u_output_fifo,adders,100
unit,u_output_fifo,muxes,1794
unit,u_output_fifo,logic,1063
unit,u_output_fifo,repair,1206
unit,u_output_fifo,scan,327
unit,u_output_fifo,other,0
unit,u_output_fifo,placed,27174
unit,u_output_fifo,macros,
unit,u_update_engine,bits,356
unit,u_update_engine,registers,22622
unit,u_update_engine,gates,1419
unit,u_update_engine,adders,30456
unit,u_update_engine,muxes,9868
unit,u_update_engine,logic,9065
unit,u_update_engine,repair,3504
unit,u_update_engine,scan,316
unit,u_update_engine,other,0
unit,u_update_engine,placed,77250
unit,u_update_engine,macros,
unit,u_ff_sequencer,bits,788
unit,u_ff_sequencer,registers,50072
unit,u_ff_sequencer,gates,2807
unit,u_ff_sequencer,adders,45013
unit,u_ff_sequencer,muxes,12236
unit,u_ff_sequencer,logic,19427
unit,u_ff_sequencer,repair,7577
unit,u_ff_sequencer,scan,684
unit,u_ff_sequencer,other,0
unit,u_ff_sequencer,placed,137816
unit,u_ff_sequencer,macros,
unit,u_adc_capture,bits,83
unit,u_adc_capture,registers,5278
unit,u_adc_capture,gates,0
unit,u_adc_capture,adders,44
unit,u_adc_capture,muxes,58
unit,u_adc_capture,logic,185
unit,u_adc_capture,repair,2141
unit,u_adc_capture,scan,71
unit,u_adc_capture,other,0
unit,u_adc_capture,placed,7777
unit,u_adc_capture,macros,
unit,u_ahb_bridge,bits,132
unit,u_ahb_bridge,registers,8446
unit,u_ahb_bridge,gates,462
unit,u_ahb_bridge,adders,71
unit,u_ahb_bridge,muxes,374
unit,u_ahb_bridge,logic,570
unit,u_ahb_bridge,repair,2257
unit,u_ahb_bridge,scan,107
unit,u_ahb_bridge,other,0
unit,u_ahb_bridge,placed,12287
unit,u_ahb_bridge,macros,
unit,u_memory_arbiter,bits,18
unit,u_memory_arbiter,registers,1152
unit,u_memory_arbiter,gates,31
unit,u_memory_arbiter,adders,0
unit,u_memory_arbiter,muxes,300
unit,u_memory_arbiter,logic,296
unit,u_memory_arbiter,repair,114
unit,u_memory_arbiter,scan,14
unit,u_memory_arbiter,other,0
unit,u_memory_arbiter,placed,1907
unit,u_memory_arbiter,macros,
unit,memory_pair[0].u_table,bits,64
unit,memory_pair[0].u_table,registers,4093
unit,memory_pair[0].u_table,gates,247
unit,memory_pair[0].u_table,adders,78
unit,memory_pair[0].u_table,muxes,83
unit,memory_pair[0].u_table,logic,1129
unit,memory_pair[0].u_table,repair,2135
unit,memory_pair[0].u_table,scan,51
unit,memory_pair[0].u_table,other,0
unit,memory_pair[0].u_table,placed,7816
unit,memory_pair[0].u_table,macros,150102
unit,memory_pair[0].u_record,bits,32
unit,memory_pair[0].u_record,registers,2056
unit,memory_pair[0].u_record,gates,124
unit,memory_pair[0].u_record,adders,225
unit,memory_pair[0].u_record,muxes,1167
unit,memory_pair[0].u_record,logic,1511
unit,memory_pair[0].u_record,repair,2772
unit,memory_pair[0].u_record,scan,29
unit,memory_pair[0].u_record,other,0
unit,memory_pair[0].u_record,placed,7884
unit,memory_pair[0].u_record,macros,150102
unit,memory_pair[1].u_table,bits,64
unit,memory_pair[1].u_table,registers,4082
unit,memory_pair[1].u_table,gates,247
unit,memory_pair[1].u_table,adders,1762
unit,memory_pair[1].u_table,muxes,1767
unit,memory_pair[1].u_table,logic,2578
unit,memory_pair[1].u_table,repair,2978
unit,memory_pair[1].u_table,scan,51
unit,memory_pair[1].u_table,other,0
unit,memory_pair[1].u_table,placed,13465
unit,memory_pair[1].u_table,macros,150102
unit,memory_pair[1].u_record,bits,32
unit,memory_pair[1].u_record,registers,2036
unit,memory_pair[1].u_record,gates,123
unit,memory_pair[1].u_record,adders,0
unit,memory_pair[1].u_record,muxes,1120
unit,memory_pair[1].u_record,logic,1306
unit,memory_pair[1].u_record,repair,2497
unit,memory_pair[1].u_record,scan,36
unit,memory_pair[1].u_record,other,0
unit,memory_pair[1].u_record,placed,7118
unit,memory_pair[1].u_record,macros,150102
unit,memory_pair[2].u_table,bits,64
unit,memory_pair[2].u_table,registers,4088
unit,memory_pair[2].u_table,gates,246
unit,memory_pair[2].u_table,adders,58
unit,memory_pair[2].u_table,muxes,11
unit,memory_pair[2].u_table,logic,1136
unit,memory_pair[2].u_table,repair,2248
unit,memory_pair[2].u_table,scan,51
unit,memory_pair[2].u_table,other,0
unit,memory_pair[2].u_table,placed,7838
unit,memory_pair[2].u_table,macros,150102
unit,memory_pair[2].u_record,bits,32
unit,memory_pair[2].u_record,registers,2038
unit,memory_pair[2].u_record,gates,124
unit,memory_pair[2].u_record,adders,0
unit,memory_pair[2].u_record,muxes,875
unit,memory_pair[2].u_record,logic,1549
unit,memory_pair[2].u_record,repair,2518
unit,memory_pair[2].u_record,scan,14
unit,memory_pair[2].u_record,other,0
unit,memory_pair[2].u_record,placed,7118
unit,memory_pair[2].u_record,macros,150102
unit,memory_pair[3].u_table,bits,64
unit,memory_pair[3].u_table,registers,4091
unit,memory_pair[3].u_table,gates,247
unit,memory_pair[3].u_table,adders,0
unit,memory_pair[3].u_table,muxes,11
unit,memory_pair[3].u_table,logic,1079
unit,memory_pair[3].u_table,repair,2584
unit,memory_pair[3].u_table,scan,73
unit,memory_pair[3].u_table,other,0
unit,memory_pair[3].u_table,placed,8085
unit,memory_pair[3].u_table,macros,150102
unit,memory_pair[3].u_record,bits,32
unit,memory_pair[3].u_record,registers,2067
unit,memory_pair[3].u_record,gates,123
unit,memory_pair[3].u_record,adders,0
unit,memory_pair[3].u_record,muxes,905
unit,memory_pair[3].u_record,logic,1098
unit,memory_pair[3].u_record,repair,2415
unit,memory_pair[3].u_record,scan,7
unit,memory_pair[3].u_record,other,0
unit,memory_pair[3].u_record,placed,6615
unit,memory_pair[3].u_record,macros,150102
unit,OCCs and test muxes,bits,10
unit,OCCs and test muxes,registers,490
unit,OCCs and test muxes,gates,54
unit,OCCs and test muxes,adders,0
unit,OCCs and test muxes,muxes,0
unit,OCCs and test muxes,logic,85
unit,OCCs and test muxes,repair,200
unit,OCCs and test muxes,scan,25
unit,OCCs and test muxes,other,80
unit,OCCs and test muxes,placed,934
unit,OCCs and test muxes,macros,
unit,reset synchronizers,bits,6
unit,reset synchronizers,registers,297
unit,reset synchronizers,gates,0
unit,reset synchronizers,adders,0
unit,reset synchronizers,muxes,0
unit,reset synchronizers,logic,3466
unit,reset synchronizers,repair,2582
unit,reset synchronizers,scan,0
unit,reset synchronizers,other,0
unit,reset synchronizers,placed,6345
unit,reset synchronizers,macros,
unit,top-level glue,bits,16
unit,top-level glue,registers,1018
unit,top-level glue,gates,0
unit,top-level glue,adders,65
unit,top-level glue,muxes,0
unit,top-level glue,logic,25
unit,top-level glue,repair,60
unit,top-level glue,scan,0
unit,top-level glue,other,0
unit,top-level glue,placed,1168
unit,top-level glue,macros,
unit,spare cells,bits,0
unit,spare cells,registers,0
unit,spare cells,gates,0
unit,spare cells,adders,0
unit,spare cells,muxes,0
unit,spare cells,logic,0
unit,spare cells,repair,0
unit,spare cells,scan,0
unit,spare cells,other,18478
unit,spare cells,placed,18478
unit,spare cells,macros,
unit,clock tree,bits,0
unit,clock tree,registers,0
unit,clock tree,gates,0
unit,clock tree,adders,0
unit,clock tree,muxes,0
unit,clock tree,logic,0
unit,clock tree,repair,0
unit,clock tree,scan,0
unit,clock tree,other,40412
unit,clock tree,placed,40412
unit,clock tree,macros,
unit,physical cells,bits,0
unit,physical cells,registers,0
unit,physical cells,gates,0
unit,physical cells,adders,0
unit,physical cells,muxes,0
unit,physical cells,logic,0
unit,physical cells,repair,0
unit,physical cells,scan,0
unit,physical cells,other,76
unit,physical cells,placed,76
unit,physical cells,macros,
unit,total,bits,8622
unit,total,registers,548295
unit,total,gates,33768
unit,total,adders,229190
unit,total,muxes,118665
unit,total,logic,127630
unit,total,repair,86801
unit,total,scan,8125
unit,total,other,59046
unit,total,placed,1211520
unit,total,macros,1200819
rule,registers master,cells,8622
rule,registers master,µm²,548295
rule,clock gates master,cells,1095
rule,clock gates master,µm²,33768
rule,adders and multipliers XOR function,cells,15620
rule,adders and multipliers XOR function,µm²,160694
rule,adders and multipliers majority function,cells,6232
rule,adders and multipliers majority function,µm²,56188
rule,adders and multipliers operand term,cells,1457
rule,adders and multipliers operand term,µm²,12307
rule,multiplexers multiplexer function,cells,2115
rule,multiplexers multiplexer function,µm²,15274
rule,multiplexers multiplexer master,cells,8012
rule,multiplexers multiplexer master,µm²,89359
rule,multiplexers select tree,cells,1248
rule,multiplexers select tree,µm²,14033
rule,other logic no function matched,cells,13452
rule,other logic no function matched,µm²,118326
rule,other logic tie cell,cells,1282
rule,other logic tie cell,µm²,9304
rule,repair buffers name and master,cells,11072
rule,repair buffers name and master,µm²,86801
rule,scan buffers name,cells,1102
rule,scan buffers name,µm²,8125
rule,clock tree name,cells,3012
rule,clock tree name,µm²,40412
rule,clock tree clock path,cells,4
rule,clock tree clock path,µm²,80
rule,spare cells name,cells,1255
rule,spare cells name,µm²,18478
rule,antenna diodes master,cells,14
rule,antenna diodes master,µm²,76
rule,SRAM macros master,cells,8
rule,SRAM macros master,µm²,1200819
rule,decoupling cells master,cells,108834
rule,decoupling cells master,µm²,1322611
rule,fill cells master,cells,27989
rule,fill cells master,µm²,74191
rule,total,cells,212425
rule,total,µm²,3809141
unit_by_group,u_register_file,registers,106146.029
unit_by_group,u_register_file,clock gates,7032.614
unit_by_group,u_register_file,adders and multipliers,357.437
unit_by_group,u_register_file,multiplexers,12276.230
unit_by_group,u_register_file,other logic,7507.987
unit_by_group,u_register_file,repair buffers,9830.419
unit_by_group,u_register_file,scan buffers,1729.123
unit_by_group,u_observer_engine,registers,225720.432
unit_by_group,u_observer_engine,clock gates,13756.781
unit_by_group,u_observer_engine,adders and multipliers,114967.642
unit_by_group,u_observer_engine,multiplexers,71077.306
unit_by_group,u_observer_engine,other logic,42868.829
unit_by_group,u_observer_engine,repair buffers,30138.998
unit_by_group,u_observer_engine,scan buffers,3356.640
unit_by_group,u_output_scheduler,registers,39419.654
unit_by_group,u_output_scheduler,clock gates,2961.101
unit_by_group,u_output_scheduler,adders and multipliers,35870.688
unit_by_group,u_output_scheduler,multiplexers,4677.523
unit_by_group,u_output_scheduler,other logic,30625.258
unit_by_group,u_output_scheduler,repair buffers,5323.450
unit_by_group,u_output_scheduler,scan buffers,582.422
unit_by_group,u_input_fifo,registers,41664.067
unit_by_group,u_input_fifo,clock gates,2498.429
unit_by_group,u_input_fifo,adders and multipliers,121.565
unit_by_group,u_input_fifo,multiplexers,65.318
unit_by_group,u_input_fifo,other logic,1059.610
unit_by_group,u_input_fifo,repair buffers,1720.051
unit_by_group,u_input_fifo,scan buffers,600.566
unit_by_group,u_output_fifo,registers,21418.992
unit_by_group,u_output_fifo,clock gates,1264.637
unit_by_group,u_output_fifo,adders and multipliers,99.792
unit_by_group,u_output_fifo,multiplexers,1794.442
unit_by_group,u_output_fifo,other logic,1063.238
unit_by_group,u_output_fifo,repair buffers,1206.576
unit_by_group,u_output_fifo,scan buffers,326.592
unit_by_group,u_update_engine,registers,22621.939
unit_by_group,u_update_engine,clock gates,1418.861
unit_by_group,u_update_engine,adders and multipliers,30456.518
unit_by_group,u_update_engine,multiplexers,9868.522
unit_by_group,u_update_engine,other logic,9064.742
unit_by_group,u_update_engine,repair buffers,3503.606
unit_by_group,u_update_engine,scan buffers,315.706
unit_by_group,u_ff_sequencer,registers,50071.997
unit_by_group,u_ff_sequencer,clock gates,2806.877
unit_by_group,u_ff_sequencer,adders and multipliers,45013.450
unit_by_group,u_ff_sequencer,multiplexers,12236.314
unit_by_group,u_ff_sequencer,other logic,19426.781
unit_by_group,u_ff_sequencer,repair buffers,7576.934
unit_by_group,u_ff_sequencer,scan buffers,684.029
unit_by_group,u_adc_capture,registers,5278.090
unit_by_group,u_adc_capture,adders and multipliers,43.546
unit_by_group,u_adc_capture,multiplexers,58.061
unit_by_group,u_adc_capture,other logic,185.069
unit_by_group,u_adc_capture,repair buffers,2140.992
unit_by_group,u_adc_capture,scan buffers,70.762
unit_by_group,u_ahb_bridge,registers,8446.032
unit_by_group,u_ahb_bridge,clock gates,462.672
unit_by_group,u_ahb_bridge,adders and multipliers,70.762
unit_by_group,u_ahb_bridge,multiplexers,373.766
unit_by_group,u_ahb_bridge,other logic,569.722
unit_by_group,u_ahb_bridge,repair buffers,2257.114
unit_by_group,u_ahb_bridge,scan buffers,107.050
unit_by_group,u_memory_arbiter,registers,1152.144
unit_by_group,u_memory_arbiter,clock gates,30.845
unit_by_group,u_memory_arbiter,multiplexers,299.376
unit_by_group,u_memory_arbiter,other logic,295.747
unit_by_group,u_memory_arbiter,repair buffers,114.307
unit_by_group,u_memory_arbiter,scan buffers,14.515
unit_by_group,memory_pair[0].u_table,registers,4093.286
unit_by_group,memory_pair[0].u_table,clock gates,246.758
unit_by_group,memory_pair[0].u_table,adders and multipliers,78.019
unit_by_group,memory_pair[0].u_table,multiplexers,83.462
unit_by_group,memory_pair[0].u_table,other logic,1128.557
unit_by_group,memory_pair[0].u_table,repair buffers,2135.549
unit_by_group,memory_pair[0].u_table,scan buffers,50.803
unit_by_group,memory_pair[0].u_table,SRAM macros,150102.403
unit_by_group,memory_pair[0].u_record,registers,2055.715
unit_by_group,memory_pair[0].u_record,clock gates,123.379
unit_by_group,memory_pair[0].u_record,adders and multipliers,224.986
unit_by_group,memory_pair[0].u_record,multiplexers,1166.659
unit_by_group,memory_pair[0].u_record,other logic,1511.395
unit_by_group,memory_pair[0].u_record,repair buffers,2772.403
unit_by_group,memory_pair[0].u_record,scan buffers,29.030
unit_by_group,memory_pair[0].u_record,SRAM macros,150102.403
unit_by_group,memory_pair[1].u_table,registers,4082.400
unit_by_group,memory_pair[1].u_table,clock gates,246.758
unit_by_group,memory_pair[1].u_table,adders and multipliers,1761.782
unit_by_group,memory_pair[1].u_table,multiplexers,1767.226
unit_by_group,memory_pair[1].u_table,other logic,2578.262
unit_by_group,memory_pair[1].u_table,repair buffers,2977.430
unit_by_group,memory_pair[1].u_table,scan buffers,50.803
unit_by_group,memory_pair[1].u_table,SRAM macros,150102.403
unit_by_group,memory_pair[1].u_record,registers,2035.757
unit_by_group,memory_pair[1].u_record,clock gates,123.379
unit_by_group,memory_pair[1].u_record,multiplexers,1119.485
unit_by_group,memory_pair[1].u_record,other logic,1306.368
unit_by_group,memory_pair[1].u_record,repair buffers,2496.614
unit_by_group,memory_pair[1].u_record,scan buffers,36.288
unit_by_group,memory_pair[1].u_record,SRAM macros,150102.403
unit_by_group,memory_pair[2].u_table,registers,4087.843
unit_by_group,memory_pair[2].u_table,clock gates,246.758
unit_by_group,memory_pair[2].u_table,adders and multipliers,58.061
unit_by_group,memory_pair[2].u_table,multiplexers,10.886
unit_by_group,memory_pair[2].u_table,other logic,1135.814
unit_by_group,memory_pair[2].u_table,repair buffers,2248.042
unit_by_group,memory_pair[2].u_table,scan buffers,50.803
unit_by_group,memory_pair[2].u_table,SRAM macros,150102.403
unit_by_group,memory_pair[2].u_record,registers,2037.571
unit_by_group,memory_pair[2].u_record,clock gates,123.379
unit_by_group,memory_pair[2].u_record,multiplexers,874.541
unit_by_group,memory_pair[2].u_record,other logic,1549.498
unit_by_group,memory_pair[2].u_record,repair buffers,2518.387
unit_by_group,memory_pair[2].u_record,scan buffers,14.515
unit_by_group,memory_pair[2].u_record,SRAM macros,150102.403
unit_by_group,memory_pair[3].u_table,registers,4091.472
unit_by_group,memory_pair[3].u_table,clock gates,246.758
unit_by_group,memory_pair[3].u_table,multiplexers,10.886
unit_by_group,memory_pair[3].u_table,other logic,1079.568
unit_by_group,memory_pair[3].u_table,repair buffers,2583.706
unit_by_group,memory_pair[3].u_table,scan buffers,72.576
unit_by_group,memory_pair[3].u_table,SRAM macros,150102.403
unit_by_group,memory_pair[3].u_record,registers,2066.602
unit_by_group,memory_pair[3].u_record,clock gates,123.379
unit_by_group,memory_pair[3].u_record,multiplexers,905.386
unit_by_group,memory_pair[3].u_record,other logic,1097.712
unit_by_group,memory_pair[3].u_record,repair buffers,2414.966
unit_by_group,memory_pair[3].u_record,scan buffers,7.258
unit_by_group,memory_pair[3].u_record,SRAM macros,150102.403
unit_by_group,OCCs and test muxes,registers,489.888
unit_by_group,OCCs and test muxes,clock gates,54.432
unit_by_group,OCCs and test muxes,other logic,85.277
unit_by_group,OCCs and test muxes,repair buffers,199.584
unit_by_group,OCCs and test muxes,scan buffers,25.402
unit_by_group,OCCs and test muxes,clock tree,79.834
unit_by_group,reset synchronizers,registers,297.562
unit_by_group,reset synchronizers,other logic,3465.504
unit_by_group,reset synchronizers,repair buffers,2581.891
unit_by_group,top-level glue,registers,1017.878
unit_by_group,top-level glue,adders and multipliers,65.318
unit_by_group,top-level glue,other logic,25.402
unit_by_group,top-level glue,repair buffers,59.875
unit_by_group,spare cells,spare cells,18477.850
unit_by_group,clock tree,clock tree,40412.131
unit_by_group,physical cells,antenna diodes,76.205
unit_by_group,physical cells,decoupling cells,1322610.509
unit_by_group,physical cells,fill cells,74190.816
