.. Written by scripts/path_compare.py from the path breakdowns of R15 and R17

``clk_core``, func mode, 135 MHz grade: R15 against R17

Worst slack -0.408 ns against +0.253 ns, shortest period 7.815 ns against 7.154 ns.

==  ================================================================================  =====  ======  ===============================================================================  =====  ======
    R15 group                                                                         cells  slack   R17 group                                                                        cells  slack
==  ================================================================================  =====  ======  ===============================================================================  =====  ======
1   ``mp[1].u_record.u_sram/A_DOUT[*]`` to ``mp[1].u_record.g_half.capture_half[*]``  5      -0.408  ``mp[2].u_table.u_sram/A_DOUT[*]`` to ``mp[2].u_table.capture_word[*]``          0      +0.253
2   ``mp[1].u_table.u_sram/A_DOUT[*]`` to ``mp[1].u_table.g_full.capture_word[*]``    1      -0.378  ``mp[0].u_table.u_sram/A_DOUT[*]`` to ``mp[0].u_table.capture_word[*]``          0      +0.317
3   ``mp[2].u_record.u_sram/A_DOUT[*]`` to ``mp[2].u_record.g_half.capture_half[*]``  3      -0.355  ``mp[2].u_record.u_sram/A_DOUT[*]`` to ``mp[2].u_record.capture_word[*]``        0      +0.355
4   ``mp[3].u_record.u_sram/A_DOUT[*]`` to ``mp[3].u_record.g_half.capture_half[*]``  3      -0.313  ``mp[1].u_record.u_sram/A_DOUT[*]`` to ``mp[1].u_record.capture_word[*]``        0      +0.365
5   ``mp[2].u_table.u_sram/A_DOUT[*]`` to ``mp[2].u_table.g_full.capture_word[*]``    1      -0.302  ``mp[1].u_table.u_sram/A_DOUT[*]`` to ``mp[1].u_table.capture_word[*]``          0      +0.366
6   ``mp[0].u_record.u_sram/A_DOUT[*]`` to ``mp[0].u_record.g_half.capture_half[*]``  3      -0.296  ``mp[3].u_table.u_sram/A_DOUT[*]`` to ``mp[3].u_table.capture_word[*]``          0      +0.385
7   ``mp[3].u_table.u_sram/A_DOUT[*]`` to ``mp[3].u_table.g_full.capture_word[*]``    1      -0.176  ``mp[3].u_record.u_sram/A_DOUT[*]`` to ``mp[3].u_record.capture_word[*]``        0      +0.409
8   ``mp[0].u_table.u_sram/A_DOUT[*]`` to ``mp[0].u_table.g_full.capture_word[*]``    1      -0.160  ``u_memory_arbiter.record_data_cavity[*]`` to ``u_update_engine.operand_ab[*]``  22     +0.410
9   ``obs.stage4_cavity[*]`` to ``obs.stage5_error_i[*]``                             24     +0.179  ``mp[0].u_record.u_sram/A_DOUT[*]`` to ``mp[0].u_record.capture_word[*]``        0      +0.427
10  ``u_memory_arbiter.record_data_cavity[*]`` to ``u_update_engine.operand_ab[*]``   24     +0.226  ``u_ahb_bridge.request_address[*]`` to ``u_register_file.host_rdata[*]``         19     +0.678
==  ================================================================================  =====  ======  ===============================================================================  =====  ======

``clk_dac``, func mode, 135 MHz grade: R15 against R17

Worst slack +0.510 ns against +0.704 ns, shortest period 4.203 ns against 4.009 ns.

==  ==============================================================================================  =====  ======  ===========================================================================  =====  ======
    R15 group                                                                                       cells  slack   R17 group                                                                    cells  slack
==  ==============================================================================================  =====  ======  ===========================================================================  =====  ======
1   ``u_output_fifo.rd_binary[*]`` to ``sched.lane[6].u_lane_i.integrator1[*]``                     24     +0.510  ``u_output_fifo.rd_binary[*]`` to ``sched.lane[5].u_lane_i.integrator1[*]``  26     +0.704
2   ``u_output_fifo.rd_binary[*]`` to ``sched.lane[3].u_lane_i.integrator1[*]``                     22     +0.518  ``u_output_fifo.rd_binary[*]`` to ``sched.lane[2].u_lane_i.integrator1[*]``  27     +0.728
3   ``u_output_fifo.rd_binary[*]`` to ``sched.lane[4].u_lane_q.integrator1[*]``                     26     +0.523  ``u_output_fifo.rd_binary[*]`` to ``sched.lane[6].u_lane_i.integrator1[*]``  24     +0.743
4   ``u_output_fifo.rd_binary[*]`` to ``sched.lane[1].u_lane_q.integrator1[*]``                     22     +0.532  ``u_output_fifo.rd_binary[*]`` to ``sched.lane[5].u_lane_q.integrator1[*]``  28     +0.746
5   ``u_output_fifo.rd_binary[*]`` to ``sched.lane[7].u_lane_i.integrator1[*]``                     22     +0.533  ``u_output_fifo.rd_binary[*]`` to ``sched.lane[7].u_lane_q.integrator1[*]``  24     +0.747
6   ``u_output_fifo.u_clear.u_a_request_at_b.stage2`` to ``sched.lane[5].u_lane_q.integrator1[*]``  23     +0.546  ``u_output_fifo.rd_binary[*]`` to ``sched.lane[4].u_lane_q.integrator1[*]``  25     +0.755
7   ``u_output_fifo.rd_binary[*]`` to ``sched.lane[2].u_lane_q.integrator1[*]``                     23     +0.560  ``u_output_fifo.rd_binary[*]`` to ``sched.lane[2].u_lane_q.integrator1[*]``  27     +0.756
8   ``u_output_fifo.rd_binary[*]`` to ``sched.lane[4].u_lane_i.integrator1[*]``                     22     +0.569  ``u_output_fifo.rd_binary[*]`` to ``sched.lane[1].u_lane_i.integrator1[*]``  27     +0.759
9   ``u_output_fifo.rd_binary[*]`` to ``sched.lane[5].u_lane_q.integrator1[*]``                     23     +0.585  ``u_output_fifo.rd_binary[*]`` to ``sched.lane[0].u_lane_i.integrator1[*]``  26     +0.764
10  ``u_output_fifo.rd_binary[*]`` to ``sched.lane[0].u_lane_q.integrator1[*]``                     20     +0.586  ``u_output_fifo.rd_binary[*]`` to ``sched.lane[6].u_lane_q.integrator1[*]``  27     +0.766
==  ==============================================================================================  =====  ======  ===========================================================================  =====  ======

``clk_adc``, func mode, 135 MHz grade: R15 against R17

Worst slack +3.538 ns against +3.513 ns, shortest period 5.889 ns against 5.914 ns.

==  =======================================================  =====  ======  ======================================================  =====  ======
    R15 group                                                cells  slack   R17 group                                               cells  slack
==  =======================================================  =====  ======  ======================================================  =====  ======
1   ``adc_data[*]`` to ``u_adc_capture.data_in[*]``          2      +3.538  ``adc_data[*]`` to ``u_adc_capture.data_in[*]``         2      +3.513
2   ``adc_frame`` to ``u_adc_capture.frame_in``              2      +3.555  ``adc_valid`` to ``u_adc_capture.valid_in``             1      +3.577
3   ``adc_valid`` to ``u_adc_capture.valid_in``              2      +3.555  ``adc_frame`` to ``u_adc_capture.frame_in``             2      +3.687
4   ``u_adc_capture.cavity[*]`` to ``clockgate$_1055/GATE``  7      +5.685  ``u_adc_capture.frame_in`` to ``clockgate$_1030/GATE``  9      +4.613
5   ``u_adc_capture.cavity[*]`` to ``clockgate$_1056/GATE``  7      +5.693  ``u_adc_capture.frame_in`` to ``clockgate$_1100/GATE``  8      +4.621
6   ``u_adc_capture.cavity[*]`` to ``clockgate$_1053/GATE``  7      +5.700  ``u_adc_capture.frame_in`` to ``clockgate$_1101/GATE``  8      +4.624
7   ``u_adc_capture.cavity[*]`` to ``clockgate$_1058/GATE``  7      +5.705  ``u_adc_capture.frame_in`` to ``clockgate$_1032/GATE``  9      +4.632
8   ``u_adc_capture.cavity[*]`` to ``clockgate$_1057/GATE``  7      +5.706  ``u_adc_capture.frame_in`` to ``clockgate$_1103/GATE``  8      +4.634
9   ``u_adc_capture.cavity[*]`` to ``clockgate$_1065/GATE``  7      +5.738  ``u_adc_capture.frame_in`` to ``clockgate$_1106/GATE``  8      +4.635
10  ``u_adc_capture.cavity[*]`` to ``clockgate$_1066/GATE``  7      +5.744  ``u_adc_capture.frame_in`` to ``clockgate$_1105/GATE``  8      +4.637
==  =======================================================  =====  ======  ======================================================  =====  ======

``hclk``, func mode, 135 MHz grade: R15 against R17

Worst slack +6.245 ns against +5.582 ns, shortest period 13.755 ns against 14.418 ns.

==  ======================================================  =====  ======  ===========================================================================  =====  ======
    R15 group                                               cells  slack   R17 group                                                                    cells  slack
==  ======================================================  =====  ======  ===========================================================================  =====  ======
1   ``ahb_sel`` to ``u_ahb_bridge.address[*]``              10     +6.245  ``ahb_ready`` to ``u_ahb_bridge.size[*]``                                    8      +5.582
2   ``ahb_ready`` to ``u_ahb_bridge.size[*]``               8      +6.501  ``ahb_ready`` to ``u_ahb_bridge.address[*]``                                 8      +5.696
3   ``ahb_sel`` to ``u_ahb_bridge.write``                   9      +6.525  ``ahb_ready`` to ``u_ahb_bridge.state[*]``                                   7      +6.367
4   ``ahb_sel`` to ``u_ahb_bridge.size[*]``                 9      +6.529  ``ahb_ready`` to ``u_ahb_bridge.write``                                      6      +6.391
5   ``ahb_sel`` to ``u_ahb_bridge.readyout``                7      +6.945  ``ahb_ready`` to ``u_ahb_bridge.readyout``                                   7      +6.399
6   ``ahb_sel`` to ``u_ahb_bridge.state[*]``                6      +6.980  ``ahb_wdata[*]`` to ``u_ahb_bridge.write_data[*]``                           2      +7.139
7   ``ahb_wdata[*]`` to ``u_ahb_bridge.write_data[*]``      3      +7.091  ``hresetn`` to ``u_ahb_bridge.read_data[*]/RESET_B``                         3      +7.290
8   ``hresetn`` to ``u_ahb_bridge.read_data[*]/RESET_B``    2      +7.479  ``hresetn`` to ``u_ahb_bridge.request_toggle/RESET_B``                       3      +7.303
9   ``hresetn`` to ``u_ahb_bridge.core_error/RESET_B``      3      +7.537  ``hresetn`` to ``u_ahb_bridge.u_clear.a_request/RESET_B``                    3      +7.308
10  ``hresetn`` to ``u_ahb_bridge.request_toggle/RESET_B``  3      +7.543  ``hresetn`` to ``u_ahb_bridge.u_clear.u_b_acknowledge_at_a.stage1/RESET_B``  3      +7.310
==  ======================================================  =====  ======  ===========================================================================  =====  ======

``path delay``, func mode, 135 MHz grade: R15 against R17

==  ===============================================================================  =====  ======  ===============================================================================  =====  ======
    R15 group                                                                        cells  slack   R17 group                                                                        cells  slack
==  ===============================================================================  =====  ======  ===============================================================================  =====  ======
1   ``rst_dac_n`` to ``dac_data[*]``                                                 10     +0.766  ``u_output_fifo.entry[7].word[*]`` to ``sched.lane[2].u_lane_q.integrator1[*]``  26     +1.017
2   ``u_output_fifo.entry[1].word[*]`` to ``sched.lane[4].u_lane_q.integrator1[*]``  24     +0.876  ``u_output_fifo.entry[5].word[*]`` to ``sched.lane[2].u_lane_i.integrator1[*]``  25     +1.024
3   ``u_output_fifo.entry[2].word[*]`` to ``sched.lane[5].u_lane_q.integrator1[*]``  26     +0.884  ``rst_dac_n`` to ``dac_data[*]``                                                 8      +1.026
4   ``u_output_fifo.entry[6].word[*]`` to ``sched.lane[0].u_lane_q.integrator1[*]``  24     +0.890  ``u_output_fifo.entry[5].word[*]`` to ``sched.lane[5].u_lane_i.integrator1[*]``  26     +1.049
5   ``u_output_fifo.entry[0].word[*]`` to ``sched.lane[7].u_lane_i.integrator1[*]``  21     +0.892  ``u_output_fifo.entry[1].word[*]`` to ``sched.lane[4].u_lane_q.integrator1[*]``  22     +1.061
6   ``u_output_fifo.entry[2].word[*]`` to ``sched.lane[5].u_lane_i.integrator1[*]``  23     +0.918  ``u_output_fifo.entry[5].word[*]`` to ``sched.lane[2].u_lane_q.integrator1[*]``  27     +1.065
7   ``u_output_fifo.entry[1].word[*]`` to ``sched.lane[4].u_lane_i.integrator1[*]``  25     +0.937  ``u_output_fifo.entry[1].word[*]`` to ``sched.lane[6].u_lane_i.integrator1[*]``  24     +1.070
8   ``u_output_fifo.entry[1].word[*]`` to ``sched.lane[1].u_lane_q.integrator1[*]``  19     +0.946  ``u_output_fifo.entry[5].word[*]`` to ``sched.lane[5].u_lane_q.integrator1[*]``  24     +1.073
9   ``u_output_fifo.entry[0].word[*]`` to ``sched.lane[7].u_lane_q.integrator1[*]``  20     +0.948  ``u_output_fifo.entry[3].word[*]`` to ``sched.lane[3].u_lane_i.integrator1[*]``  24     +1.075
10  ``u_output_fifo.entry[1].word[*]`` to ``sched.lane[5].u_lane_q.integrator1[*]``  21     +0.950  ``u_output_fifo.entry[2].word[*]`` to ``sched.lane[1].u_lane_i.integrator1[*]``  24     +1.080
==  ===============================================================================  =====  ======  ===============================================================================  =====  ======
