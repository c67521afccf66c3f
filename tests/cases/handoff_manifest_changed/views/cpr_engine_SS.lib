library (cpr_engine_SS) {
  time_unit : "1ns" ;
  cell (cpr_engine) {
    area : 25496.0 ;
    pin (core_clk) {
      direction : input ;
      clock : true ;
    }
  }
}
