# -----------------------------------------------------------------------------
# floorplan_bad.def
# Layout with its SRAM pins turned away from the channels
# -----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN field_regulator ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2116800 1326780 ) ;
ROW ROW_0 CoreSite 7680 7560 N DO 4378 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 7680 11340 N DO 4378 BY 1 STEP 480 0 ;
ROW ROW_346 CoreSite 7680 1315440 N DO 4378 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
    - g_mem\[0\].u_table.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 47040 534740 ) FW + HALO 15000 15000 15000 15000 ;
    - g_mem\[0\].u_record.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 338700 534740 ) W + HALO 15000 15000 15000 15000 ;
    - g_mem\[1\].u_table.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 560280 534740 ) FW + HALO 15000 15000 15000 15000 ;
    - g_mem\[1\].u_record.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 851940 534740 ) W + HALO 15000 15000 15000 15000 ;
    - g_mem\[2\].u_table.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1073520 534740 ) FW + HALO 15000 15000 15000 15000 ;
    - g_mem\[2\].u_record.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1365180 534740 ) W + HALO 15000 15000 15000 15000 ;
    - g_mem\[3\].u_table.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1586760 534740 ) FW + HALO 15000 15000 15000 15000 ;
    - g_mem\[3\].u_record.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1878420 534740 ) W + HALO 15000 15000 15000 15000 ;
END COMPONENTS
PINS 17 ;
    - rst_adc_n + NET rst_adc_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 0 107560 ) N ;
    - adc_valid + NET adc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 0 117560 ) N ;
    - clk_adc + NET clk_adc + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 0 127560 ) N ;
    - adc_frame + NET adc_frame + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 0 137560 ) N ;
    - adc_data[0] + NET adc_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 0 147560 ) N ;
    - rst_dac_n + NET rst_dac_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 2116800 107560 ) N ;
    - dac_data[0] + NET dac_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 2116800 117560 ) N ;
    - clk_dac + NET clk_dac + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 2116800 127560 ) N ;
    - dac_data[1] + NET dac_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 2116800 137560 ) N ;
    - dac_data[2] + NET dac_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 2116800 147560 ) N ;
    - trig_pulse + NET trig_pulse + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 1048800 0 ) N ;
    - trig_segment + NET trig_segment + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 1053600 0 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 1058400 0 ) N ;
    - irq + NET irq + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 1063200 0 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 1068000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -820 ) ( 1100 820 )
        + FIXED ( 20000 1326780 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1100 -820 ) ( 1100 820 )
        + FIXED ( 50000 1326780 ) N ;
END PINS
BLOCKAGES 4 ;
    - PLACEMENT + SOFT RECT ( 253380 534740 ) ( 323700 1319220 ) ;
    - PLACEMENT + SOFT RECT ( 766620 534740 ) ( 836940 1319220 ) ;
    - PLACEMENT + SOFT RECT ( 1279860 534740 ) ( 1350180 1319220 ) ;
    - PLACEMENT + SOFT RECT ( 1793100 534740 ) ( 1863420 1319220 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 20000 7560 ) ( 20000 1326780 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 50000 7560 ) ( 50000 1326780 ) ;
END SPECIALNETS
END DESIGN
