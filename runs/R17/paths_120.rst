.. Written by scripts/path_compare.py from the path breakdowns of R15 and R17

``clk_core``, func mode, 120 MHz grade: R15 against R17

Worst slack +0.491 ns against +1.152 ns, shortest period 7.842 ns against 7.181 ns.

==  ================================================================================  =====  ======  ===============================================================================  =====  ======
    R15 group                                                                         cells  slack   R17 group                                                                        cells  slack
==  ================================================================================  =====  ======  ===============================================================================  =====  ======
1   ``mp[1].u_record.u_sram/A_DOUT[*]`` to ``mp[1].u_record.g_half.capture_half[*]``  5      +0.491  ``mp[2].u_table.u_sram/A_DOUT[*]`` to ``mp[2].u_table.capture_word[*]``          0      +1.152
2   ``mp[1].u_table.u_sram/A_DOUT[*]`` to ``mp[1].u_table.g_full.capture_word[*]``    1      +0.521  ``mp[0].u_table.u_sram/A_DOUT[*]`` to ``mp[0].u_table.capture_word[*]``          0      +1.216
3   ``mp[2].u_record.u_sram/A_DOUT[*]`` to ``mp[2].u_record.g_half.capture_half[*]``  3      +0.544  ``mp[2].u_record.u_sram/A_DOUT[*]`` to ``mp[2].u_record.capture_word[*]``        0      +1.254
4   ``mp[3].u_record.u_sram/A_DOUT[*]`` to ``mp[3].u_record.g_half.capture_half[*]``  3      +0.586  ``mp[1].u_record.u_sram/A_DOUT[*]`` to ``mp[1].u_record.capture_word[*]``        0      +1.264
5   ``mp[2].u_table.u_sram/A_DOUT[*]`` to ``mp[2].u_table.g_full.capture_word[*]``    1      +0.597  ``mp[1].u_table.u_sram/A_DOUT[*]`` to ``mp[1].u_table.capture_word[*]``          0      +1.265
6   ``mp[0].u_record.u_sram/A_DOUT[*]`` to ``mp[0].u_record.g_half.capture_half[*]``  3      +0.603  ``mp[3].u_table.u_sram/A_DOUT[*]`` to ``mp[3].u_table.capture_word[*]``          0      +1.284
7   ``mp[3].u_table.u_sram/A_DOUT[*]`` to ``mp[3].u_table.g_full.capture_word[*]``    1      +0.723  ``mp[3].u_record.u_sram/A_DOUT[*]`` to ``mp[3].u_record.capture_word[*]``        0      +1.308
8   ``mp[0].u_table.u_sram/A_DOUT[*]`` to ``mp[0].u_table.g_full.capture_word[*]``    1      +0.739  ``u_memory_arbiter.record_data_cavity[*]`` to ``u_update_engine.operand_ab[*]``  22     +1.309
9   ``obs.stage4_cavity[*]`` to ``obs.stage5_error_i[*]``                             24     +1.078  ``mp[0].u_record.u_sram/A_DOUT[*]`` to ``mp[0].u_record.capture_word[*]``        0      +1.326
10  ``u_memory_arbiter.record_data_cavity[*]`` to ``u_update_engine.operand_ab[*]``   24     +1.125  ``u_ahb_bridge.request_address[*]`` to ``u_register_file.host_rdata[*]``         19     +1.577
==  ================================================================================  =====  ======  ===============================================================================  =====  ======

``clk_dac``, func mode, 120 MHz grade: R15 against R17

Worst slack +1.082 ns against +1.276 ns, shortest period 4.221 ns against 4.027 ns.

==  ==============================================================================================  =====  ======  ===========================================================================  =====  ======
    R15 group                                                                                       cells  slack   R17 group                                                                    cells  slack
==  ==============================================================================================  =====  ======  ===========================================================================  =====  ======
1   ``u_output_fifo.rd_binary[*]`` to ``sched.lane[6].u_lane_i.integrator1[*]``                     24     +1.082  ``u_output_fifo.rd_binary[*]`` to ``sched.lane[5].u_lane_i.integrator1[*]``  26     +1.276
2   ``u_output_fifo.rd_binary[*]`` to ``sched.lane[3].u_lane_i.integrator1[*]``                     22     +1.090  ``u_output_fifo.rd_binary[*]`` to ``sched.lane[2].u_lane_i.integrator1[*]``  27     +1.300
3   ``u_output_fifo.rd_binary[*]`` to ``sched.lane[4].u_lane_q.integrator1[*]``                     26     +1.095  ``u_output_fifo.rd_binary[*]`` to ``sched.lane[6].u_lane_i.integrator1[*]``  24     +1.315
4   ``u_output_fifo.rd_binary[*]`` to ``sched.lane[1].u_lane_q.integrator1[*]``                     22     +1.104  ``u_output_fifo.rd_binary[*]`` to ``sched.lane[5].u_lane_q.integrator1[*]``  28     +1.318
5   ``u_output_fifo.rd_binary[*]`` to ``sched.lane[7].u_lane_i.integrator1[*]``                     22     +1.105  ``u_output_fifo.rd_binary[*]`` to ``sched.lane[7].u_lane_q.integrator1[*]``  24     +1.319
6   ``u_output_fifo.u_clear.u_a_request_at_b.stage2`` to ``sched.lane[5].u_lane_q.integrator1[*]``  23     +1.118  ``u_output_fifo.rd_binary[*]`` to ``sched.lane[4].u_lane_q.integrator1[*]``  25     +1.327
7   ``u_output_fifo.rd_binary[*]`` to ``sched.lane[2].u_lane_q.integrator1[*]``                     23     +1.132  ``u_output_fifo.rd_binary[*]`` to ``sched.lane[2].u_lane_q.integrator1[*]``  27     +1.328
8   ``u_output_fifo.rd_binary[*]`` to ``sched.lane[4].u_lane_i.integrator1[*]``                     22     +1.141  ``u_output_fifo.rd_binary[*]`` to ``sched.lane[1].u_lane_i.integrator1[*]``  27     +1.331
9   ``u_output_fifo.rd_binary[*]`` to ``sched.lane[5].u_lane_q.integrator1[*]``                     23     +1.157  ``u_output_fifo.rd_binary[*]`` to ``sched.lane[0].u_lane_i.integrator1[*]``  26     +1.336
10  ``u_output_fifo.rd_binary[*]`` to ``sched.lane[0].u_lane_q.integrator1[*]``                     20     +1.158  ``u_output_fifo.rd_binary[*]`` to ``sched.lane[6].u_lane_q.integrator1[*]``  27     +1.338
==  ==============================================================================================  =====  ======  ===========================================================================  =====  ======

``clk_adc``, func mode, 120 MHz grade: R15 against R17

Worst slack +4.681 ns against +4.656 ns, shortest period 5.925 ns against 5.950 ns.

==  =======================================================  =====  ======  ======================================================  =====  ======
    R15 group                                                cells  slack   R17 group                                               cells  slack
==  =======================================================  =====  ======  ======================================================  =====  ======
1   ``adc_data[*]`` to ``u_adc_capture.data_in[*]``          2      +4.681  ``adc_data[*]`` to ``u_adc_capture.data_in[*]``         2      +4.656
2   ``adc_frame`` to ``u_adc_capture.frame_in``              2      +4.698  ``adc_valid`` to ``u_adc_capture.valid_in``             1      +4.720
3   ``adc_valid`` to ``u_adc_capture.valid_in``              2      +4.698  ``adc_frame`` to ``u_adc_capture.frame_in``             2      +4.830
4   ``u_adc_capture.cavity[*]`` to ``clockgate$_1055/GATE``  7      +6.828  ``u_adc_capture.frame_in`` to ``clockgate$_1030/GATE``  9      +5.756
5   ``u_adc_capture.cavity[*]`` to ``clockgate$_1056/GATE``  7      +6.836  ``u_adc_capture.frame_in`` to ``clockgate$_1100/GATE``  8      +5.764
6   ``u_adc_capture.cavity[*]`` to ``clockgate$_1053/GATE``  7      +6.843  ``u_adc_capture.frame_in`` to ``clockgate$_1101/GATE``  8      +5.767
7   ``u_adc_capture.cavity[*]`` to ``clockgate$_1058/GATE``  7      +6.848  ``u_adc_capture.frame_in`` to ``clockgate$_1032/GATE``  9      +5.775
8   ``u_adc_capture.cavity[*]`` to ``clockgate$_1057/GATE``  7      +6.849  ``u_adc_capture.frame_in`` to ``clockgate$_1103/GATE``  8      +5.777
9   ``u_adc_capture.cavity[*]`` to ``clockgate$_1065/GATE``  7      +6.881  ``u_adc_capture.frame_in`` to ``clockgate$_1106/GATE``  8      +5.778
10  ``u_adc_capture.cavity[*]`` to ``clockgate$_1066/GATE``  7      +6.887  ``u_adc_capture.frame_in`` to ``clockgate$_1105/GATE``  8      +5.780
==  =======================================================  =====  ======  ======================================================  =====  ======

``hclk``, func mode, 120 MHz grade: R15 against R17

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

``path delay``, func mode, 120 MHz grade: R15 against R17

==  ===============================================================================  =====  ======  ===============================================================================  =====  ======
    R15 group                                                                        cells  slack   R17 group                                                                        cells  slack
==  ===============================================================================  =====  ======  ===============================================================================  =====  ======
1   ``rst_dac_n`` to ``dac_data[*]``                                                 10     +1.356  ``u_output_fifo.entry[7].word[*]`` to ``sched.lane[2].u_lane_q.integrator1[*]``  26     +1.607
2   ``u_output_fifo.entry[1].word[*]`` to ``sched.lane[4].u_lane_q.integrator1[*]``  24     +1.466  ``u_output_fifo.entry[5].word[*]`` to ``sched.lane[2].u_lane_i.integrator1[*]``  25     +1.614
3   ``u_output_fifo.entry[2].word[*]`` to ``sched.lane[5].u_lane_q.integrator1[*]``  26     +1.474  ``rst_dac_n`` to ``dac_data[*]``                                                 8      +1.616
4   ``u_output_fifo.entry[6].word[*]`` to ``sched.lane[0].u_lane_q.integrator1[*]``  24     +1.480  ``u_output_fifo.entry[5].word[*]`` to ``sched.lane[5].u_lane_i.integrator1[*]``  26     +1.639
5   ``u_output_fifo.entry[0].word[*]`` to ``sched.lane[7].u_lane_i.integrator1[*]``  21     +1.482  ``u_output_fifo.entry[1].word[*]`` to ``sched.lane[4].u_lane_q.integrator1[*]``  22     +1.651
6   ``u_output_fifo.entry[2].word[*]`` to ``sched.lane[5].u_lane_i.integrator1[*]``  23     +1.508  ``u_output_fifo.entry[5].word[*]`` to ``sched.lane[2].u_lane_q.integrator1[*]``  27     +1.655
7   ``u_output_fifo.entry[1].word[*]`` to ``sched.lane[4].u_lane_i.integrator1[*]``  25     +1.527  ``u_output_fifo.entry[1].word[*]`` to ``sched.lane[6].u_lane_i.integrator1[*]``  24     +1.660
8   ``u_output_fifo.entry[1].word[*]`` to ``sched.lane[1].u_lane_q.integrator1[*]``  19     +1.536  ``u_output_fifo.entry[5].word[*]`` to ``sched.lane[5].u_lane_q.integrator1[*]``  24     +1.663
9   ``u_output_fifo.entry[0].word[*]`` to ``sched.lane[7].u_lane_q.integrator1[*]``  20     +1.538  ``u_output_fifo.entry[3].word[*]`` to ``sched.lane[3].u_lane_i.integrator1[*]``  24     +1.665
10  ``u_output_fifo.entry[1].word[*]`` to ``sched.lane[5].u_lane_q.integrator1[*]``  21     +1.540  ``u_output_fifo.entry[2].word[*]`` to ``sched.lane[1].u_lane_i.integrator1[*]``  24     +1.670
==  ===============================================================================  =====  ======  ===============================================================================  =====  ======
