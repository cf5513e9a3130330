library (withdrawn_shape_slow_1p08V_125C) {
  delay_model : table_lookup ;
  time_unit : "1ns" ;
  capacitive_load_unit (1, pf) ;
  nom_voltage : 1.08 ;
  nom_temperature : 125 ;

  cell (RM_IHPSG13_1P_512x64_c2_bm_bist) {
    area : 150133.78 ;
    pin (A_CLK) {
      direction : input ;
      clock : true ;
      capacitance : 0.01 ;
    }
  }
}
