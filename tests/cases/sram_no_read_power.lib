/* ----------------------------------------------------------------------------
   sram_no_read_power.lib
   SRAM clock pin without its read energy
   ---------------------------------------------------------------------------- */

library(sram_no_read_power) {
    delay_model : table_lookup ;
    capacitive_load_unit (1,pf) ;
    voltage_unit : "1V" ;
    leakage_power_unit : "1nW" ;

    cell(RM_IHPSG13_1P_512x64_c2_bm_bist) {
        cell_leakage_power : 100.0 ;
        pin(A_CLK) {
            direction : input ;
            clock : true ;
            internal_power() {
                when : "!A_MEN & !A_WEN & !A_REN" ;
                rise_power("scalar") { values (0) ; }
            }
            internal_power() {
                when : "A_MEN & A_WEN & !A_REN" ;
                rise_power("scalar") { values (50.0) ; }
            }
            internal_power() {
                when : "A_MEN & A_WEN & A_REN" ;
                rise_power("scalar") { values (60.0) ; }
            }
            internal_power() {
                when : "!A_MEN & (A_WEN | A_REN)" ;
                rise_power("scalar") { values (1.0) ; }
            }
            internal_power() {
                when : "A_MEN & !A_WEN & !A_REN" ;
                rise_power("scalar") { values (0) ; }
            }
        }
    }
}
