# Written by scripts/path_breakdown.py from func_slow.tsv, capture_slow.tsv
mode,domain,period_ns,uncertainty_ns,wns_ns,endpoints,groups,half_cycle_paths,shortest_period_ns,start,end
func,clk_core,8.333,0.25,0.491,21518,3643,0,7.842,memory_pair[1].u_record.u_sram/A_DOUT[38],memory_pair[1].u_record.g_half.capture_half[6]$_DFFE_PN0P_/D
func,clk_dac,5.303,0.16,1.082,2312,408,0,4.221,u_output_fifo.rd_binary[0]$_DFFE_PN0P_/Q,u_output_scheduler.lane[6].u_lane_i.integrator1[16]$_DFFE_PN0P_/D
func,clk_adc,10.606,0.319,4.681,1607,248,0,5.925,adc_data[2],u_adc_capture.data_in[2]$_DFF_PN0_/D
func,hclk,20.0,0.6,6.245,257,76,0,13.755,ahb_sel,u_ahb_bridge.address[8]$_DFFE_PP_/D
capture,clk_core,8.333,0.25,0.491,21519,3644,0,7.842,memory_pair[1].u_record.u_sram/A_DOUT[38],memory_pair[1].u_record.g_half.capture_half[6]$_DFFE_PN0P_/D
capture,clk_dac,5.303,0.16,1.078,2313,409,0,4.225,u_output_fifo.rd_binary[0]$_DFFE_PN0P_/Q,u_output_scheduler.lane[6].u_lane_i.integrator1[16]$_DFFE_PN0P_/D
capture,scan_clk,40.0,1.2,16.583,1816,309,0,23.417,ahb_sel,u_ahb_bridge.address[8]$_DFFE_PP_/D
