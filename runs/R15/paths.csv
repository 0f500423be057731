# Written by scripts/path_breakdown.py from func_slow.tsv, capture_slow.tsv
mode,domain,rank,start_group,end_group,bits,slack_ns,check,edges,depth,arrival_ns,latency_ns,launch_ns,input_delay_ns,cells_ns,wires_ns,cell_share,wire_share,period_or_bound_ns,start,end
func,clk_core,1,memory_pair[1].u_record.u_sram/A_DOUT[*],memory_pair[1].u_record.g_half.capture_half[*],32,0.491,setup,full,5,8.849,1.414,6.796,0.0,0.628,0.012,0.998,0.002,7.842,memory_pair[1].u_record.u_sram/A_DOUT[38],memory_pair[1].u_record.g_half.capture_half[6]$_DFFE_PN0P_/D
func,clk_core,2,memory_pair[1].u_table.u_sram/A_DOUT[*],memory_pair[1].u_table.g_full.capture_word[*],64,0.521,setup,full,1,8.729,1.414,6.798,0.0,0.489,0.028,0.996,0.004,7.812,memory_pair[1].u_table.u_sram/A_DOUT[18],memory_pair[1].u_table.g_full.capture_word[18]$_DFFE_PN0P_/D
func,clk_core,3,memory_pair[2].u_record.u_sram/A_DOUT[*],memory_pair[2].u_record.g_half.capture_half[*],32,0.544,setup,full,3,8.883,1.374,6.794,0.0,0.709,0.007,0.999,0.001,7.789,memory_pair[2].u_record.u_sram/A_DOUT[28],memory_pair[2].u_record.g_half.capture_half[28]$_DFFE_PN0P_/D
func,clk_core,4,memory_pair[3].u_record.u_sram/A_DOUT[*],memory_pair[3].u_record.g_half.capture_half[*],32,0.586,setup,full,3,8.758,1.357,6.793,0.0,0.6,0.009,0.999,0.001,7.747,memory_pair[3].u_record.u_sram/A_DOUT[37],memory_pair[3].u_record.g_half.capture_half[5]$_DFFE_PN0P_/D
func,clk_core,5,memory_pair[2].u_table.u_sram/A_DOUT[*],memory_pair[2].u_table.g_full.capture_word[*],64,0.597,setup,full,1,8.57,1.374,6.796,0.0,0.387,0.014,0.998,0.002,7.736,memory_pair[2].u_table.u_sram/A_DOUT[32],memory_pair[2].u_table.g_full.capture_word[32]$_DFFE_PN0P_/D
func,clk_core,6,memory_pair[0].u_record.u_sram/A_DOUT[*],memory_pair[0].u_record.g_half.capture_half[*],32,0.603,setup,full,3,8.773,1.4,6.797,0.0,0.566,0.01,0.999,0.001,7.73,memory_pair[0].u_record.u_sram/A_DOUT[21],memory_pair[0].u_record.g_half.capture_half[21]$_DFFE_PN0P_/D
func,clk_core,7,memory_pair[3].u_table.u_sram/A_DOUT[*],memory_pair[3].u_table.g_full.capture_word[*],64,0.723,setup,full,1,8.531,1.357,6.794,0.0,0.373,0.008,0.999,0.001,7.61,memory_pair[3].u_table.u_sram/A_DOUT[28],memory_pair[3].u_table.g_full.capture_word[28]$_DFFE_PN0P_/D
func,clk_core,8,memory_pair[0].u_table.u_sram/A_DOUT[*],memory_pair[0].u_table.g_full.capture_word[*],64,0.739,setup,full,1,8.565,1.4,6.796,0.0,0.36,0.009,0.999,0.001,7.594,memory_pair[0].u_table.u_sram/A_DOUT[35],memory_pair[0].u_table.g_full.capture_word[35]$_DFFE_PN0P_/D
func,clk_core,9,u_observer_engine.stage4_cavity[*],u_observer_engine.stage5_error_i[*],17,1.078,setup,full,24,8.263,1.708,0.445,0.0,5.983,0.127,0.981,0.019,7.255,u_observer_engine.stage4_cavity[0]$_DFFE_PN0P_/Q,u_observer_engine.stage5_error_i[15]$_DFFE_PN0P_/D
func,clk_core,10,u_memory_arbiter.record_data_cavity[*],u_update_engine.operand_ab[*],17,1.125,setup,full,24,8.234,1.659,0.452,0.0,6.012,0.11,0.983,0.017,7.208,u_memory_arbiter.record_data_cavity[1]$_DFFE_PN0P_/Q,u_update_engine.operand_ab[15]$_DFFE_PN0P_/D
func,clk_dac,1,u_output_fifo.rd_binary[*],u_output_scheduler.lane[6].u_lane_i.integrator1[*],17,1.082,setup,full,24,4.931,1.265,0.447,0.0,3.171,0.049,0.987,0.013,4.221,u_output_fifo.rd_binary[0]$_DFFE_PN0P_/Q,u_output_scheduler.lane[6].u_lane_i.integrator1[16]$_DFFE_PN0P_/D
func,clk_dac,2,u_output_fifo.rd_binary[*],u_output_scheduler.lane[3].u_lane_i.integrator1[*],17,1.09,setup,full,22,4.963,1.265,0.447,0.0,3.219,0.033,0.991,0.009,4.213,u_output_fifo.rd_binary[0]$_DFFE_PN0P_/Q,u_output_scheduler.lane[3].u_lane_i.integrator1[16]$_DFFE_PN0P_/D
func,clk_dac,3,u_output_fifo.rd_binary[*],u_output_scheduler.lane[4].u_lane_q.integrator1[*],17,1.095,setup,full,26,4.944,1.265,0.372,0.0,3.269,0.039,0.989,0.011,4.208,u_output_fifo.rd_binary[2]$_DFFE_PN0P_/Q,u_output_scheduler.lane[4].u_lane_q.integrator1[16]$_DFFE_PN0P_/D
func,clk_dac,4,u_output_fifo.rd_binary[*],u_output_scheduler.lane[1].u_lane_q.integrator1[*],17,1.104,setup,full,22,4.902,1.265,0.447,0.0,3.158,0.032,0.991,0.009,4.199,u_output_fifo.rd_binary[0]$_DFFE_PN0P_/Q,u_output_scheduler.lane[1].u_lane_q.integrator1[16]$_DFFE_PN0P_/D
func,clk_dac,5,u_output_fifo.rd_binary[*],u_output_scheduler.lane[7].u_lane_i.integrator1[*],17,1.105,setup,full,22,4.906,1.265,0.447,0.0,3.152,0.043,0.988,0.012,4.198,u_output_fifo.rd_binary[0]$_DFFE_PN0P_/Q,u_output_scheduler.lane[7].u_lane_i.integrator1[16]$_DFFE_PN0P_/D
func,clk_dac,6,u_output_fifo.u_clear.u_a_request_at_b.stage2,u_output_scheduler.lane[5].u_lane_q.integrator1[*],15,1.118,setup,full,23,4.899,1.27,0.437,0.0,3.157,0.035,0.99,0.01,4.185,u_output_fifo.u_clear.u_a_request_at_b.stage2$_DFF_PN0_/Q,u_output_scheduler.lane[5].u_lane_q.integrator1[16]$_DFFE_PN0P_/D
func,clk_dac,7,u_output_fifo.rd_binary[*],u_output_scheduler.lane[2].u_lane_q.integrator1[*],17,1.132,setup,full,23,4.88,1.265,0.447,0.0,3.141,0.027,0.993,0.007,4.171,u_output_fifo.rd_binary[0]$_DFFE_PN0P_/Q,u_output_scheduler.lane[2].u_lane_q.integrator1[16]$_DFFE_PN0P_/D
func,clk_dac,8,u_output_fifo.rd_binary[*],u_output_scheduler.lane[4].u_lane_i.integrator1[*],17,1.141,setup,full,22,4.908,1.265,0.447,0.0,3.158,0.039,0.989,0.011,4.162,u_output_fifo.rd_binary[0]$_DFFE_PN0P_/Q,u_output_scheduler.lane[4].u_lane_i.integrator1[16]$_DFFE_PN0P_/D
func,clk_dac,9,u_output_fifo.rd_binary[*],u_output_scheduler.lane[5].u_lane_q.integrator1[*],2,1.157,setup,full,23,4.873,1.265,0.372,0.0,3.203,0.034,0.991,0.009,4.146,u_output_fifo.rd_binary[2]$_DFFE_PN0P_/Q,u_output_scheduler.lane[5].u_lane_q.integrator1[10]$_DFFE_PN0P_/D
func,clk_dac,10,u_output_fifo.rd_binary[*],u_output_scheduler.lane[0].u_lane_q.integrator1[*],17,1.158,setup,full,20,4.897,1.265,0.447,0.0,3.156,0.03,0.992,0.008,4.145,u_output_fifo.rd_binary[0]$_DFFE_PN0P_/Q,u_output_scheduler.lane[0].u_lane_q.integrator1[12]$_DFFE_PN0P_/D
func,clk_adc,1,adc_data[*],u_adc_capture.data_in[*],72,4.681,setup,full,2,6.179,0.0,0.0,5.308,0.862,0.009,0.99,0.01,5.925,adc_data[2],u_adc_capture.data_in[2]$_DFF_PN0_/D
func,clk_adc,2,adc_frame,u_adc_capture.frame_in,1,4.698,setup,full,2,6.15,0.0,0.0,5.297,0.844,0.009,0.989,0.011,5.908,adc_frame,u_adc_capture.frame_in$_DFF_PN0_/D
func,clk_adc,3,adc_valid,u_adc_capture.valid_in,1,4.698,setup,full,2,6.162,0.0,0.0,5.299,0.852,0.01,0.988,0.012,5.908,adc_valid,u_adc_capture.valid_in$_DFF_PN0_/D
func,clk_adc,4,u_adc_capture.cavity[*],clockgate$_1055/GATE,1,6.828,setup,full,7,3.833,1.043,0.377,0.0,2.394,0.019,0.993,0.007,3.778,u_adc_capture.cavity[1]$_DFFE_PN0P_/Q,clockgate$_1055/GATE
func,clk_adc,5,u_adc_capture.cavity[*],clockgate$_1056/GATE,1,6.836,setup,full,7,3.833,1.043,0.377,0.0,2.394,0.018,0.994,0.006,3.77,u_adc_capture.cavity[1]$_DFFE_PN0P_/Q,clockgate$_1056/GATE
func,clk_adc,6,u_adc_capture.cavity[*],clockgate$_1053/GATE,1,6.843,setup,full,7,3.833,1.043,0.377,0.0,2.394,0.019,0.993,0.007,3.763,u_adc_capture.cavity[1]$_DFFE_PN0P_/Q,clockgate$_1053/GATE
func,clk_adc,7,u_adc_capture.cavity[*],clockgate$_1058/GATE,1,6.848,setup,full,7,3.832,1.043,0.377,0.0,2.394,0.018,0.994,0.006,3.758,u_adc_capture.cavity[1]$_DFFE_PN0P_/Q,clockgate$_1058/GATE
func,clk_adc,8,u_adc_capture.cavity[*],clockgate$_1057/GATE,1,6.849,setup,full,7,3.831,1.043,0.377,0.0,2.394,0.017,0.994,0.006,3.757,u_adc_capture.cavity[1]$_DFFE_PN0P_/Q,clockgate$_1057/GATE
func,clk_adc,9,u_adc_capture.cavity[*],clockgate$_1065/GATE,1,6.881,setup,full,7,3.808,1.043,0.377,0.0,2.37,0.018,0.993,0.007,3.725,u_adc_capture.cavity[1]$_DFFE_PN0P_/Q,clockgate$_1065/GATE
func,clk_adc,10,u_adc_capture.cavity[*],clockgate$_1066/GATE,1,6.887,setup,full,7,3.808,1.043,0.377,0.0,2.37,0.017,0.994,0.006,3.719,u_adc_capture.cavity[1]$_DFFE_PN0P_/Q,clockgate$_1066/GATE
func,hclk,1,ahb_sel,u_ahb_bridge.address[*],16,6.245,setup,full,10,13.515,0.0,0.0,11.807,1.701,0.007,0.996,0.004,13.755,ahb_sel,u_ahb_bridge.address[8]$_DFFE_PP_/D
func,hclk,2,ahb_ready,u_ahb_bridge.size[*],1,6.501,setup,full,8,13.286,0.0,0.0,11.809,1.473,0.004,0.997,0.003,13.499,ahb_ready,u_ahb_bridge.size[1]$_DFFE_PP_/D
func,hclk,3,ahb_sel,u_ahb_bridge.write,1,6.525,setup,full,9,13.261,0.0,0.0,11.807,1.449,0.005,0.997,0.003,13.475,ahb_sel,u_ahb_bridge.write$_DFFE_PP_/D
func,hclk,4,ahb_sel,u_ahb_bridge.size[*],2,6.529,setup,full,9,13.26,0.0,0.0,11.807,1.447,0.005,0.997,0.003,13.471,ahb_sel,u_ahb_bridge.size[2]$_DFFE_PP_/D
func,hclk,5,ahb_sel,u_ahb_bridge.readyout,1,6.945,setup,full,7,12.842,0.0,0.0,11.807,1.031,0.004,0.996,0.004,13.055,ahb_sel,u_ahb_bridge.readyout$_DFFE_PN1P_/D
func,hclk,6,ahb_sel,u_ahb_bridge.state[*],1,6.98,setup,full,6,12.779,0.0,0.0,11.807,0.968,0.004,0.996,0.004,13.02,ahb_sel,u_ahb_bridge.state[0]$_DFFE_PN0P_/D
func,hclk,7,ahb_wdata[*],u_ahb_bridge.write_data[*],32,7.091,setup,full,3,12.676,0.0,0.0,11.803,0.871,0.001,0.999,0.001,12.909,ahb_wdata[1],u_ahb_bridge.write_data[1]$_DFFE_PP_/D
func,hclk,8,hresetn,u_ahb_bridge.read_data[*]/RESET_B,32,7.479,recovery,full,2,12.3,0.0,0.0,11.81,0.475,0.014,0.971,0.029,12.521,hresetn,u_ahb_bridge.read_data[20]$_DFFE_PN0P_/RESET_B
func,hclk,9,hresetn,u_ahb_bridge.core_error/RESET_B,1,7.537,recovery,full,3,12.333,0.0,0.0,11.81,0.512,0.012,0.977,0.023,12.463,hresetn,u_ahb_bridge.core_error$_DFFE_PN0P_/RESET_B
func,hclk,10,hresetn,u_ahb_bridge.request_toggle/RESET_B,1,7.543,recovery,full,3,12.334,0.0,0.0,11.81,0.514,0.01,0.981,0.019,12.457,hresetn,u_ahb_bridge.request_toggle$_DFFE_PN0P_/RESET_B
func,path delay,1,rst_dac_n,dac_data[*],288,1.356,setup,bound,10,1.547,0.0,0.0,0.012,1.476,0.058,0.962,0.038,3.947,rst_dac_n,dac_data[247]
func,path delay,2,u_output_fifo.entry[1].word[*],u_output_scheduler.lane[4].u_lane_q.integrator1[*],17,1.466,setup,bound,24,3.494,0.0,0.401,0.0,3.058,0.035,0.99,0.01,3.837,u_output_fifo.entry[1].word[35]$_DFFE_PP_/Q,u_output_scheduler.lane[4].u_lane_q.integrator1[16]$_DFFE_PN0P_/D
func,path delay,3,u_output_fifo.entry[2].word[*],u_output_scheduler.lane[5].u_lane_q.integrator1[*],15,1.474,setup,bound,26,3.486,0.0,0.434,0.0,3.017,0.035,0.99,0.01,3.829,u_output_fifo.entry[2].word[34]$_DFFE_PP_/Q,u_output_scheduler.lane[5].u_lane_q.integrator1[16]$_DFFE_PN0P_/D
func,path delay,4,u_output_fifo.entry[6].word[*],u_output_scheduler.lane[0].u_lane_q.integrator1[*],15,1.48,setup,bound,24,3.498,0.0,0.368,0.0,3.098,0.032,0.991,0.009,3.823,u_output_fifo.entry[6].word[34]$_DFFE_PP_/Q,u_output_scheduler.lane[0].u_lane_q.integrator1[12]$_DFFE_PN0P_/D
func,path delay,5,u_output_fifo.entry[0].word[*],u_output_scheduler.lane[7].u_lane_i.integrator1[*],17,1.482,setup,bound,21,3.475,0.0,0.407,0.0,3.03,0.037,0.989,0.011,3.821,u_output_fifo.entry[0].word[34]$_DFFE_PP_/Q,u_output_scheduler.lane[7].u_lane_i.integrator1[16]$_DFFE_PN0P_/D
func,path delay,6,u_output_fifo.entry[2].word[*],u_output_scheduler.lane[5].u_lane_i.integrator1[*],14,1.508,setup,bound,23,3.445,0.0,0.434,0.0,2.973,0.039,0.989,0.011,3.795,u_output_fifo.entry[2].word[34]$_DFFE_PP_/Q,u_output_scheduler.lane[5].u_lane_i.integrator1[15]$_DFFE_PN0P_/D
func,path delay,7,u_output_fifo.entry[1].word[*],u_output_scheduler.lane[4].u_lane_i.integrator1[*],17,1.527,setup,bound,25,3.426,0.0,0.401,0.0,2.985,0.039,0.989,0.011,3.776,u_output_fifo.entry[1].word[35]$_DFFE_PP_/Q,u_output_scheduler.lane[4].u_lane_i.integrator1[15]$_DFFE_PN0P_/D
func,path delay,8,u_output_fifo.entry[1].word[*],u_output_scheduler.lane[1].u_lane_q.integrator1[*],17,1.536,setup,bound,19,3.405,0.0,0.401,0.0,2.981,0.022,0.994,0.006,3.767,u_output_fifo.entry[1].word[35]$_DFFE_PP_/Q,u_output_scheduler.lane[1].u_lane_q.integrator1[16]$_DFFE_PN0P_/D
func,path delay,9,u_output_fifo.entry[0].word[*],u_output_scheduler.lane[7].u_lane_q.integrator1[*],14,1.538,setup,bound,20,3.418,0.0,0.407,0.0,2.975,0.035,0.99,0.01,3.765,u_output_fifo.entry[0].word[34]$_DFFE_PP_/Q,u_output_scheduler.lane[7].u_lane_q.integrator1[13]$_DFFE_PN0P_/D
func,path delay,10,u_output_fifo.entry[1].word[*],u_output_scheduler.lane[5].u_lane_q.integrator1[*],2,1.54,setup,bound,21,3.424,0.0,0.401,0.0,2.992,0.03,0.991,0.009,3.763,u_output_fifo.entry[1].word[35]$_DFFE_PP_/Q,u_output_scheduler.lane[5].u_lane_q.integrator1[10]$_DFFE_PN0P_/D
capture,clk_core,1,memory_pair[1].u_record.u_sram/A_DOUT[*],memory_pair[1].u_record.g_half.capture_half[*],32,0.491,setup,full,5,8.849,1.414,6.796,0.0,0.628,0.012,0.998,0.002,7.842,memory_pair[1].u_record.u_sram/A_DOUT[38],memory_pair[1].u_record.g_half.capture_half[6]$_DFFE_PN0P_/D
capture,clk_core,2,memory_pair[1].u_table.u_sram/A_DOUT[*],memory_pair[1].u_table.g_full.capture_word[*],64,0.521,setup,full,1,8.729,1.414,6.798,0.0,0.489,0.028,0.996,0.004,7.812,memory_pair[1].u_table.u_sram/A_DOUT[18],memory_pair[1].u_table.g_full.capture_word[18]$_DFFE_PN0P_/D
capture,clk_core,3,memory_pair[2].u_record.u_sram/A_DOUT[*],memory_pair[2].u_record.g_half.capture_half[*],32,0.544,setup,full,3,8.883,1.374,6.794,0.0,0.709,0.007,0.999,0.001,7.789,memory_pair[2].u_record.u_sram/A_DOUT[28],memory_pair[2].u_record.g_half.capture_half[28]$_DFFE_PN0P_/D
capture,clk_core,4,memory_pair[3].u_record.u_sram/A_DOUT[*],memory_pair[3].u_record.g_half.capture_half[*],32,0.586,setup,full,3,8.758,1.357,6.793,0.0,0.6,0.009,0.999,0.001,7.747,memory_pair[3].u_record.u_sram/A_DOUT[37],memory_pair[3].u_record.g_half.capture_half[5]$_DFFE_PN0P_/D
capture,clk_core,5,memory_pair[2].u_table.u_sram/A_DOUT[*],memory_pair[2].u_table.g_full.capture_word[*],64,0.597,setup,full,1,8.57,1.374,6.796,0.0,0.387,0.014,0.998,0.002,7.736,memory_pair[2].u_table.u_sram/A_DOUT[32],memory_pair[2].u_table.g_full.capture_word[32]$_DFFE_PN0P_/D
capture,clk_core,6,memory_pair[0].u_record.u_sram/A_DOUT[*],memory_pair[0].u_record.g_half.capture_half[*],32,0.603,setup,full,3,8.773,1.4,6.797,0.0,0.566,0.01,0.999,0.001,7.73,memory_pair[0].u_record.u_sram/A_DOUT[21],memory_pair[0].u_record.g_half.capture_half[21]$_DFFE_PN0P_/D
capture,clk_core,7,memory_pair[3].u_table.u_sram/A_DOUT[*],memory_pair[3].u_table.g_full.capture_word[*],64,0.723,setup,full,1,8.531,1.357,6.794,0.0,0.373,0.008,0.999,0.001,7.61,memory_pair[3].u_table.u_sram/A_DOUT[28],memory_pair[3].u_table.g_full.capture_word[28]$_DFFE_PN0P_/D
capture,clk_core,8,memory_pair[0].u_table.u_sram/A_DOUT[*],memory_pair[0].u_table.g_full.capture_word[*],64,0.739,setup,full,1,8.565,1.4,6.796,0.0,0.36,0.009,0.999,0.001,7.594,memory_pair[0].u_table.u_sram/A_DOUT[35],memory_pair[0].u_table.g_full.capture_word[35]$_DFFE_PN0P_/D
capture,clk_core,9,u_observer_engine.stage4_cavity[*],u_observer_engine.stage5_error_i[*],17,1.075,setup,full,24,8.266,1.708,0.445,0.0,5.986,0.127,0.981,0.019,7.258,u_observer_engine.stage4_cavity[0]$_DFFE_PN0P_/Q,u_observer_engine.stage5_error_i[15]$_DFFE_PN0P_/D
capture,clk_core,10,u_memory_arbiter.record_data_cavity[*],u_update_engine.operand_ab[*],17,1.125,setup,full,24,8.234,1.659,0.452,0.0,6.012,0.11,0.983,0.017,7.208,u_memory_arbiter.record_data_cavity[1]$_DFFE_PN0P_/Q,u_update_engine.operand_ab[15]$_DFFE_PN0P_/D
capture,clk_dac,1,u_output_fifo.rd_binary[*],u_output_scheduler.lane[6].u_lane_i.integrator1[*],17,1.078,setup,full,24,4.935,1.265,0.447,0.0,3.175,0.049,0.987,0.013,4.225,u_output_fifo.rd_binary[0]$_DFFE_PN0P_/Q,u_output_scheduler.lane[6].u_lane_i.integrator1[16]$_DFFE_PN0P_/D
capture,clk_dac,2,u_output_fifo.rd_binary[*],u_output_scheduler.lane[3].u_lane_i.integrator1[*],17,1.085,setup,full,22,4.968,1.265,0.447,0.0,3.223,0.033,0.991,0.009,4.218,u_output_fifo.rd_binary[0]$_DFFE_PN0P_/Q,u_output_scheduler.lane[3].u_lane_i.integrator1[16]$_DFFE_PN0P_/D
capture,clk_dac,3,u_output_fifo.rd_binary[*],u_output_scheduler.lane[4].u_lane_q.integrator1[*],17,1.091,setup,full,26,4.947,1.265,0.372,0.0,3.272,0.039,0.989,0.011,4.212,u_output_fifo.rd_binary[2]$_DFFE_PN0P_/Q,u_output_scheduler.lane[4].u_lane_q.integrator1[16]$_DFFE_PN0P_/D
capture,clk_dac,4,u_output_fifo.rd_binary[*],u_output_scheduler.lane[1].u_lane_q.integrator1[*],17,1.104,setup,full,22,4.902,1.265,0.447,0.0,3.158,0.032,0.991,0.009,4.199,u_output_fifo.rd_binary[0]$_DFFE_PN0P_/Q,u_output_scheduler.lane[1].u_lane_q.integrator1[16]$_DFFE_PN0P_/D
capture,clk_dac,5,u_output_fifo.rd_binary[*],u_output_scheduler.lane[7].u_lane_i.integrator1[*],17,1.105,setup,full,22,4.906,1.265,0.447,0.0,3.152,0.043,0.988,0.012,4.198,u_output_fifo.rd_binary[0]$_DFFE_PN0P_/Q,u_output_scheduler.lane[7].u_lane_i.integrator1[16]$_DFFE_PN0P_/D
capture,clk_dac,6,u_output_fifo.u_clear.u_a_request_at_b.stage2,u_output_scheduler.lane[5].u_lane_q.integrator1[*],15,1.118,setup,full,23,4.899,1.27,0.437,0.0,3.157,0.035,0.99,0.01,4.185,u_output_fifo.u_clear.u_a_request_at_b.stage2$_DFF_PN0_/Q,u_output_scheduler.lane[5].u_lane_q.integrator1[16]$_DFFE_PN0P_/D
capture,clk_dac,7,u_output_fifo.rd_binary[*],u_output_scheduler.lane[2].u_lane_q.integrator1[*],17,1.132,setup,full,23,4.88,1.265,0.447,0.0,3.141,0.027,0.993,0.007,4.171,u_output_fifo.rd_binary[0]$_DFFE_PN0P_/Q,u_output_scheduler.lane[2].u_lane_q.integrator1[16]$_DFFE_PN0P_/D
capture,clk_dac,8,u_output_fifo.rd_binary[*],u_output_scheduler.lane[4].u_lane_i.integrator1[*],17,1.141,setup,full,22,4.908,1.265,0.447,0.0,3.158,0.039,0.989,0.011,4.162,u_output_fifo.rd_binary[0]$_DFFE_PN0P_/Q,u_output_scheduler.lane[4].u_lane_i.integrator1[16]$_DFFE_PN0P_/D
capture,clk_dac,9,u_output_fifo.rd_binary[*],u_output_scheduler.lane[5].u_lane_q.integrator1[*],2,1.154,setup,full,23,4.877,1.265,0.372,0.0,3.206,0.034,0.991,0.009,4.149,u_output_fifo.rd_binary[2]$_DFFE_PN0P_/Q,u_output_scheduler.lane[5].u_lane_q.integrator1[10]$_DFFE_PN0P_/D
capture,clk_dac,10,u_output_fifo.rd_binary[*],u_output_scheduler.lane[0].u_lane_q.integrator1[*],17,1.158,setup,full,20,4.897,1.265,0.447,0.0,3.156,0.03,0.992,0.008,4.145,u_output_fifo.rd_binary[0]$_DFFE_PN0P_/Q,u_output_scheduler.lane[0].u_lane_q.integrator1[12]$_DFFE_PN0P_/D
capture,scan_clk,1,ahb_sel,u_ahb_bridge.address[*],16,16.583,setup,full,10,23.624,0.0,0.0,21.916,1.701,0.007,0.996,0.004,23.417,ahb_sel,u_ahb_bridge.address[8]$_DFFE_PP_/D
capture,scan_clk,2,ahb_ready,u_ahb_bridge.size[*],1,16.838,setup,full,8,23.395,0.0,0.0,21.919,1.473,0.004,0.997,0.003,23.162,ahb_ready,u_ahb_bridge.size[1]$_DFFE_PP_/D
capture,scan_clk,3,ahb_sel,u_ahb_bridge.write,1,16.862,setup,full,9,23.37,0.0,0.0,21.916,1.449,0.005,0.997,0.003,23.138,ahb_sel,u_ahb_bridge.write$_DFFE_PP_/D
capture,scan_clk,4,ahb_sel,u_ahb_bridge.size[*],2,16.866,setup,full,9,23.369,0.0,0.0,21.916,1.447,0.005,0.997,0.003,23.134,ahb_sel,u_ahb_bridge.size[2]$_DFFE_PP_/D
capture,scan_clk,5,ahb_sel,u_ahb_bridge.readyout,1,17.282,setup,full,7,22.951,0.0,0.0,21.916,1.031,0.004,0.996,0.004,22.718,ahb_sel,u_ahb_bridge.readyout$_DFFE_PN1P_/D
capture,scan_clk,6,adc_data[*],u_adc_capture.data_in[*],72,17.308,setup,full,2,22.851,0.0,0.0,21.979,0.862,0.009,0.99,0.01,22.692,adc_data[2],u_adc_capture.data_in[2]$_DFF_PN0_/D
capture,scan_clk,7,ahb_sel,u_ahb_bridge.state[*],1,17.317,setup,full,6,22.889,0.0,0.0,21.916,0.968,0.004,0.996,0.004,22.683,ahb_sel,u_ahb_bridge.state[0]$_DFFE_PN0P_/D
capture,scan_clk,8,adc_frame,u_adc_capture.frame_in,1,17.325,setup,full,2,22.821,0.0,0.0,21.968,0.844,0.009,0.989,0.011,22.675,adc_frame,u_adc_capture.frame_in$_DFF_PN0_/D
capture,scan_clk,9,adc_valid,u_adc_capture.valid_in,1,17.325,setup,full,2,22.833,0.0,0.0,21.97,0.852,0.01,0.988,0.012,22.675,adc_valid,u_adc_capture.valid_in$_DFF_PN0_/D
capture,scan_clk,10,ahb_wdata[*],u_ahb_bridge.write_data[*],32,17.428,setup,full,3,22.785,0.0,0.0,21.913,0.871,0.001,0.999,0.001,22.572,ahb_wdata[1],u_ahb_bridge.write_data[1]$_DFFE_PP_/D
capture,path delay,1,rst_dac_n,dac_data[*],288,1.356,setup,bound,10,1.547,0.0,0.0,0.012,1.476,0.058,0.962,0.038,3.947,rst_dac_n,dac_data[247]
capture,path delay,2,u_output_fifo.entry[1].word[*],u_output_scheduler.lane[4].u_lane_q.integrator1[*],17,1.447,setup,bound,24,3.513,0.0,0.401,0.0,3.077,0.035,0.99,0.01,3.856,u_output_fifo.entry[1].word[35]$_DFFE_PP_/Q,u_output_scheduler.lane[4].u_lane_q.integrator1[16]$_DFFE_PN0P_/D
capture,path delay,3,u_output_fifo.entry[2].word[*],u_output_scheduler.lane[5].u_lane_q.integrator1[*],15,1.474,setup,bound,26,3.486,0.0,0.434,0.0,3.017,0.035,0.99,0.01,3.829,u_output_fifo.entry[2].word[34]$_DFFE_PP_/Q,u_output_scheduler.lane[5].u_lane_q.integrator1[16]$_DFFE_PN0P_/D
capture,path delay,4,u_output_fifo.entry[6].word[*],u_output_scheduler.lane[0].u_lane_q.integrator1[*],15,1.48,setup,bound,24,3.498,0.0,0.368,0.0,3.098,0.032,0.991,0.009,3.823,u_output_fifo.entry[6].word[34]$_DFFE_PP_/Q,u_output_scheduler.lane[0].u_lane_q.integrator1[12]$_DFFE_PN0P_/D
capture,path delay,5,u_output_fifo.entry[0].word[*],u_output_scheduler.lane[7].u_lane_i.integrator1[*],16,1.482,setup,bound,21,3.475,0.0,0.407,0.0,3.03,0.037,0.989,0.011,3.821,u_output_fifo.entry[0].word[34]$_DFFE_PP_/Q,u_output_scheduler.lane[7].u_lane_i.integrator1[16]$_DFFE_PN0P_/D
capture,path delay,6,u_output_fifo.entry[2].word[*],u_output_scheduler.lane[5].u_lane_i.integrator1[*],14,1.508,setup,bound,23,3.445,0.0,0.434,0.0,2.973,0.039,0.989,0.011,3.795,u_output_fifo.entry[2].word[34]$_DFFE_PP_/Q,u_output_scheduler.lane[5].u_lane_i.integrator1[15]$_DFFE_PN0P_/D
capture,path delay,7,u_output_fifo.entry[1].word[*],u_output_scheduler.lane[4].u_lane_i.integrator1[*],17,1.509,setup,bound,25,3.445,0.0,0.401,0.0,3.004,0.039,0.989,0.011,3.794,u_output_fifo.entry[1].word[35]$_DFFE_PP_/Q,u_output_scheduler.lane[4].u_lane_i.integrator1[15]$_DFFE_PN0P_/D
capture,path delay,8,u_output_fifo.entry[1].word[*],u_output_scheduler.lane[1].u_lane_q.integrator1[*],17,1.517,setup,bound,19,3.424,0.0,0.401,0.0,3.0,0.022,0.994,0.006,3.786,u_output_fifo.entry[1].word[35]$_DFFE_PP_/Q,u_output_scheduler.lane[1].u_lane_q.integrator1[16]$_DFFE_PN0P_/D
capture,path delay,9,u_output_fifo.entry[1].word[*],u_output_scheduler.lane[5].u_lane_q.integrator1[*],2,1.521,setup,bound,21,3.442,0.0,0.401,0.0,3.011,0.03,0.991,0.009,3.782,u_output_fifo.entry[1].word[35]$_DFFE_PP_/Q,u_output_scheduler.lane[5].u_lane_q.integrator1[10]$_DFFE_PN0P_/D
capture,path delay,10,u_output_fifo.entry[1].word[*],u_output_scheduler.lane[3].u_lane_q.integrator1[*],17,1.528,setup,bound,18,3.392,0.0,0.401,0.0,2.968,0.022,0.994,0.006,3.775,u_output_fifo.entry[1].word[35]$_DFFE_PP_/Q,u_output_scheduler.lane[3].u_lane_q.integrator1[0]$_DFFE_PN0P_/D
