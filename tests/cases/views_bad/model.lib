library (katydidon_fast_1p32V_m40C) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit : "1ns";
  voltage_unit : "1v";
  current_unit : "1uA";
  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;

  cell ("katydidon") {
    area : 1.0;
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.2440;
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("2.33073");
        }
        cell_fall(scalar) {
          values("2.89801");
        }
      }
    }
    pin("in_valid") {
      direction : input;
      capacitance : 0.2440;
    }
    pin("irq") {
      direction : output;
      capacitance : 0.0000;
    }
  }
}
