/* ----------------------------------------------------------------------------
   sram_unparsed_table.lib
   SRAM read energy as a table with a missing value
   ---------------------------------------------------------------------------- */

library(sram_unparsed_table) {
    delay_model : table_lookup ;
    capacitive_load_unit (1,pf) ;
    voltage_unit : "1V" ;
    leakage_power_unit : "1nW" ;

    power_lut_template(clock_slew) {
        variable_1 : input_transition_time ;
        index_1 ("0.01, 0.1, 0.5") ;
    }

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
                when : "A_MEN & !A_WEN & A_REN" ;
                rise_power(clock_slew) { values ("40.0, 41.0") ; }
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
